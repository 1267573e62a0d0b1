# ==============================================================================
# global_place_post.tcl   After global placement: readout gates, bank bus, scan
# ==============================================================================

source [file join [file dirname [info script]] readout_place.tcl]
source [file join [file dirname [info script]] broadcast.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
