file,bytes,sha256,run,commit
straw_trigger.gds,98242714,eddde7bfc0e6ba168eef6cc6015e73467886ecbba50413677394d07569beb1d9,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger.lef,283131,9d678a86c05dc1794e7fc5afca90b08287abbb5745b5c344cc8e3243fb48f44e,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger.v,11349459,31f425d624656ed793134b04cc27f2f5827fe92f8ab3e3a742abe64460accc08,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_slow.lib,398588,80f2442458eb17684f95ec7fad865c3d2d3b607e020f41571dca25b5fe3250ba,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_typ.lib,398609,5b73fe0ebb95b930b95ce413f12c1ea368ab2a8858046248fa957efdecf352c4,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_fast.lib,398645,c12d1fddcf6a95a40685ed8e2cceccfefdf0ffac07b987d5767c6413e317341f,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_slow.spef,88654226,48caa485426f923466abbc3edb987429c174508bc55305924e61d38b3ea02255,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_typ.spef,88671624,50c06a99dc12acdd7e620bc662a2c028e06de0074fd1cf04cefd4561d9686ad2,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_fast.spef,88703494,9a22fdd4963d4a8dce60721b03d4cb3600134f59af81758053ad76868651e074,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_func.sdc,235684,c353358df360dac259a08ac4b45b61583b05c7e23db1a7682bd8a4bda638d7c7,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
straw_trigger_shift.sdc,235383,83155dc413e24373ae1d75f4fe7083d752fbd1419104c60203bdfd0350d49d7c,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
readout_west_pins.csv,5791,a5555fb4c68caa522a87cb4c6ff112c38f9d3ce249d879c7364666e5febfec9d,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
readout_east_pins.csv,6311,8f80b8b81ff0ebff4d92ec31a14dda4332804a316f8c6ce8a532f9351e4c581e,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
north_pins.csv,6399,c91e7e00a4dbae5abaa5e281151bd9186d3e868190b691df1c312b1840080bc8,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
south_pins.csv,6089,6a560464ae27214028c2a39e1156d7ab4856aee9022ff802b583a9509050d675,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_slow_setup.rpt,80957,40bb2f38a8b3b7a3f1b5dd99a6d382a53e5d8b2f6734f6e5b2c291655183f801,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_slow_hold.rpt,64982,cdacdfffe8d3d5cd189d15fe5228523314dd3d53afb5a6100b48c5b7ed591ab0,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_slow_clocks.rpt,1926,baa46d3d28958721bfb7e4998b71b3d976a9b75c67a58a6a82906b233b85074c,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_typ_setup.rpt,75568,1d7ef6b52cbe532cd420b6025d92c810dd46eb452dbc70a6c7f7889fde1eb928,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_typ_hold.rpt,64832,c72e1ff4d8852a3599ed75aa42ea1c463d2bea909ec8edbadd55e64f8262a043,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_typ_clocks.rpt,1925,01a4c89bcba63303e4a7dfe3c7671e270b10cc8dca9b6163e9239902f89cf85f,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_fast_setup.rpt,75642,e9444b37fc0c18b0cd9d9226a8d29f67166fa1049d344c75c1e122f8e3323596,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_fast_hold.rpt,65168,fdf691845c8c97303055ec8abbbb85df4f6f490252a6c9fb490259bf397990b8,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/straw_trigger_fast_clocks.rpt,1948,8c4e69447838d6f547b5b5cf9cb6fe3dfefd2eb0d1255866aa9fbdb9ef912f8d,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/decision_loop_slow.rpt,38926,04858aaf3b2c132a1dbb06c1c50abdfd70f7c436e7faedbdc260f3b0ca864ad5,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/decision_loop_run13.txt,18867,c0ff56fdde9033ad24e79ed68e7574dc4112add2c59941d0875f4b173e29a39e,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
fill/keepout.txt,793,2eed01bbfebd96450a891126f9cc36e5fdc92ad36e4667163a1ddc625e6080d6,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
fill/fill_timing.txt,15466,4014d4246c156d88a2eac7a9308a67eb4b676995880ff2d4945fcaf001c055d0,run13,f6b6e7d9172ce29986c81cfdf7da2ad79a0445f3
