file,bytes,sha256,run,commit
straw_trigger.gds,98520590,ca6df25e579e44e37f3be09ed4847337a0ed9b08711f1c7371dc7d0eb156b691,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger.lef,281431,7a6afa4aa23324c4ceafdbff997fe0a96f8858112e6eb87fbb7d5eb19e3e3004,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger.v,11443816,ecc475efca8ee17f80bd76e18b154e25d7510c97eb38166438b3b18f30550527,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_slow.lib,398621,3b6137412783af7eeb340d716d97e44862b7e4add0b41f1c696db0f89df586af,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_typ.lib,398613,b25c2229a02b794c4b780f4d06297e56925e1f9cf3d2ed6ad6264a87576d9194,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_fast.lib,398659,17a672dca8ac7306ca2c9a73b1b00f3d6c1e3fae5d04880ac86214367cb9d953,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_slow.spef,89086380,e0d914c266bd3d220c673464cb3d96ec5d5edc3fbf9406d443c147973df49532,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_typ.spef,89105335,cb10d707ed8426250f3c7825a630ae805fb177da7688027a1aa57ca3ada52ccd,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_fast.spef,89135041,e46d26f928ff5d0136839645c36fe0425b31053f079304e480a6304fa5147f56,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_func.sdc,242634,18a6fa7b649d274b7ac01fcb1dc298769745208bc32c0d1238bcec2491abbc35,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
straw_trigger_shift.sdc,242317,0cfe899ba6392da537a74720038afcb0885904b568a038e564d95448d79abb2d,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
readout_west_pins.csv,5791,d82d001e5c4b2f5eb5cf8d87bdb8f68dc9a5dcfd02a14b35c1de84381949e1ea,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
readout_east_pins.csv,6311,3af8471273d02cd0c1e725cb951b0f5ef42d9d489c927cd152d71a8349b1fcf9,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
north_pins.csv,6399,ed8916b5b23bea42584da552f60f2b23b45fd981485473cbaeaf253558dcb348,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
south_pins.csv,6091,784199dfc7895d4594d573c9baba33e14262d8b124360f06df62c30a6497dd79,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_slow_setup.rpt,84281,a4f4bcb22ac1df84c3dd12f0b10fc75506f9a718d588fc0f76280b4f94a18d8a,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_slow_hold.rpt,65278,d52d28774a00805fb674c5476d463e3fc63f7dbac13b666339d8c63b7a2bb37a,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_slow_clocks.rpt,1939,79fc813ff11c5481a3844e93dc5a78b5a94fa36d6ade1f6e3d0a0119ca223880,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_typ_setup.rpt,76823,2a544b4420f7f8178b5bbe7ab31362700e3130d7a39d260ce285257a491f18e9,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_typ_hold.rpt,65075,a0b9edb83f9a863996ecdc96ed450548c187ffb8891750d704e6b2a8ff4021ce,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_typ_clocks.rpt,1938,883a9ac64015af6059ed3e7865ee1e9c4177dfe7c9cb79bc019c4a327f2e691f,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_fast_setup.rpt,76259,be11f58df3bcb93da44b3857a63edaf225071c733df2d0b12bbf7c19d6f18c76,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_fast_hold.rpt,64998,ce14e7086eb8e47e119dbb23d0c369c8711510466043d5ebe0f53828140642d2,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/straw_trigger_fast_clocks.rpt,1939,d4ac4ec8f22b06faabac977649cf05d6c0cc4324a02f972c722b8e25161d07ec,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/decision_loop_slow.rpt,38581,158cd65f22fb39a6d060b5c3f2f8ab5c2bdb307f957c501bcfd0f0e308129cee,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/decision_loop_run17.txt,18637,72c257ea1015aa93f7c3b0ff6bfacd090f38cb429ba02efa8c0e369e10d00e9e,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
fill/keepout.txt,793,ed6d6081db536e35d2194a0ad57836ddc4e6c035ef709a6002924738a26eca11,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
fill/fill_timing.txt,15524,b93961382c45d5fa0f5e112fc2df21097150bad502dc8d33cd012ccabfaed9d0,run17,7bf214b6c501a321a90fc40c6d348cbe33b0e232
