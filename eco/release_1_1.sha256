c5382d8ee3ca3041f2046f6b26a2a284151908e3c3246453c0017e5897fe846a  rtl/aeq_bank.v
89d181d27b61dc8b9cd44ff7bcce9134aa86f43789b6eb14cb0f9bec469b7019  rtl/aeq_carrier.v
6542b747752e0b5ee46324bc3ba107513f69369eeec264b32d7b6804edea220b  rtl/aeq_clock_gate.v
18538a3a2c460c113619c30fe301c7760e2b403419000a68f2dc63008d705eac  rtl/aeq_csr.v
3ea0344c97a64bcba6c42190089021d3b5f197d7e63ad878ef966db1823abbd1  rtl/aeq_derotator.v
665a3db8153b84f95f7040c9366a72a65d7298a8a03923e7dda7d3d74a5ca6c0  rtl/aeq_error.v
0d4e03af201fbc83c9aeab3ebb51560d0cae82f5065f92b471461a2b13080565  rtl/aeq_ffe_lane.v
be965779ce5703bf90c32ff637485cb7beb00778775753b34ba2be4a95e37699  rtl/aeq_ffe_sum.v
3d6a38a989b31b591af2efd3ef7543c1741fe040389d3ffeec2cfa8e00ba2786  rtl/aeq_input.v
f9815bb39e08a49e1374e8a0d979059f489628ab405c96d218101b3b19d1f5db  rtl/aeq_mbist.v
94337b142967309e7407583e21a818315d7ba0a2dcff0c0ea2e104b98bc4aeeb  rtl/aeq_nco.v
004c1beeb5cb1bd308dbc24874eaa5ab90a46c062fed8d413b63324f75c79642  rtl/aeq_raster.v
33d0021603db38f2701ee1930840d88b93cce5f9d21af5e229f34938541a3f03  rtl/aeq_regif.v
e72b00d5a3befdf5fbff91b7c1057dbcd3b3c732165b76eb740a4ac4f32b7f25  rtl/aeq_reset_sync.v
277b9ae714f9d08c9f3fded7f210f9750c77b202b03e139f43fc9425095a4371  rtl/aeq_sine_table.vh
15e6fc8d9a4fe289a0c085bdf749f96f66d4890e063d3dfd93c12305af52a8f2  rtl/aeq_slicer.v
765e5a5d7dfa969daaf2a79000f4e507e95fd032dc0780ac3d9cbb3d2bec256f  rtl/aeq_sram.v
5c6b168f11ef86e4579747d5f5413acf88e41a7280f2fc26ad6ebc64aa3425bb  rtl/aeq_symbol_out.v
231574f3837aef672132ba9f8da530380203bc2847eadf93252f5cdb4ff9a5c3  rtl/aeq_sync.v
66b3f3445fef5dd5dcde42b7f254e29bfb38d0d047e8c5a221ce93d1c340e2a4  rtl/aeq_taps.v
a81c7d7eb2732a09e79301023e4beedfbdd951e151a5957933fbcde3ba1aeba2  rtl/quail_aeq.v
