# ==============================================================================
# layout_image.tcl   Layout picture of a flow database
# ==============================================================================

read_db $::env(DATABASE)

# About 2.7 um a pixel puts the whole outline in 900 pixels
save_image -resolution 2.7 $::env(IMAGE)
