file,bytes,sha256,run,commit
straw_trigger.gds,98932238,0dcf6186a5e46d66d8bb20c99a5786c81f1eb26648f2b120ffd0866243766d71,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger.lef,279648,d9c5b5ac6a8c00bb382065fa47842123a4bad5d9b1fc9deef5df981a99be7e27,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger.v,11451029,b7f65228c89bfe0f6d9a8c0df542ca77e42fa8478c10871ef27aff2c12b99b9e,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_slow.lib,398627,f2cc4539fe09ce7ed4041e377a3649147b7c345e314baa6f3576352428618806,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_typ.lib,398656,18b7655bced3d27cf0fc9050b52d92aab7ac2914a8c556ed06d7be66e7777ad4,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_fast.lib,398684,fdea92c0c0c09e438b1acd46c20d49b38e8ab4fce48efe04c444cb5e512befe5,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_slow.spef,89292665,373d6bb4a43c9db32d1d8da7cc28fb390f60d710276fb8b83940e11e0257fd95,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_typ.spef,89310371,7a7445cc291df1bb4be1edaa52ae7671bfd9913d683eaed8bca384262052a0d1,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_fast.spef,89339610,c13996de1113989e619fc659e1ff715db3402ff5253aae6389e45d4af0e4922a,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_func.sdc,218224,2ef3f33562ba38862bd63f197f35fc73b23867a50cc6dacecebb45792059637e,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
straw_trigger_shift.sdc,217963,2e5648bffc9529322c6ae561a4c17a054f4b2fa7d454d9f8e5dbca5ebf47f206,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
readout_west_pins.csv,5791,ed82df9013967f59b5f06b56560d5baebdb699d95e1e05ea6b04671b14da6455,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
readout_east_pins.csv,6311,afd44dc47719bd337cce8c8d1226414997a7b3b29ddee7088251730c92196b7e,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
north_pins.csv,6399,3628f6c7ec802dc8c9db5e0ecf8486e324ecc8bc4dcbb017e5317c478eb9b0a6,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
south_pins.csv,6090,7cc5743c77fcf8670e3b636b180e9f621c6e344eb03abe14ec1a641892f62fa4,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_slow_setup.rpt,80398,7312fd1db4022a2a0fd6dd7c09d56fa813bc469dcf3e6b7a02ad79d34743d9f2,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_slow_hold.rpt,64517,a099c1381283ceccc38f3876af54276dcb5f7fb0a2c9f63a131931823fed0826,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_slow_clocks.rpt,1926,e82b1d3eefbfb16963425a2eb4b16a3b014d45a04b37181f29679382e7aed394,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_typ_setup.rpt,75413,262e9d2f2e9786817ec36f2f2da450a9f2c70c48d30728c0401a82d411955625,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_typ_hold.rpt,64527,d17ab7871ed1de3faa62c6fe359cba3bc620923323e2b83cf51881c1fed85ad5,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_typ_clocks.rpt,1925,69f2264b076ed87f06bab12947b6272a41c86a3e60eeb55a7302d4877d84f63f,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_fast_setup.rpt,75705,63be45f733a6b9308916715d6e2c06f205468dffc2bca979c55b7efdf754e0a9,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_fast_hold.rpt,64334,23d520d38b816ede436891e1ec462edab9310041a114c58ad0a065241f1fc9b8,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/straw_trigger_fast_clocks.rpt,1926,d2a1704773ca0b3f86bc1fec85f9df16faa221879f0dbd8bf200f161b28b398b,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/decision_loop_slow.rpt,38688,27a7f763f51460e7a4c251bc602425a8562d2a3ea4645b5fb6c6dfbfb8e45195,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/decision_loop_run14.txt,18706,bde48e54524fd5ccaa928ccafdad79090baf005956f446a9c61b856d947a951a,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
fill/keepout.txt,793,1d487b48ef866cc56a90ddeeb723160d07d2a4340bf2ae0da379cf729fa478e9,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
fill/fill_timing.txt,15385,e22aa87493a9a36f9de9b78ba704731984e9c8cc1f00a80285a8ddda5d78ef87,run14,7fda81beb8c31de8370794b4324dcbe1575200c3
