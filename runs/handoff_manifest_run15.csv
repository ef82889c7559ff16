file,bytes,sha256,run,commit
straw_trigger.gds,98941896,2f65992b1b4e7b7f2ec078cc63b558b587cec58d96419d0219851dd598f697d1,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger.lef,280293,e1e454e133f10d11bcbea9dfac552668b2b0c2b0caf5a02862a1765c1382e6b4,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger.v,11458716,a362f15f73635195807b7da2446743672828418cda45ddc26ccd07f6cf93fc5a,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_slow.lib,398659,2614c27501cda5f866b71c6b7ac4b046a84e4af9bc1c79b804468f3398ba9d46,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_typ.lib,398687,df646b3077c520c920bdffd842fa8db3f3ffcfe54b33f799a744d01c87792f4e,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_fast.lib,398695,fcc4b8f7adb3d7a0d8b6623a62d8482955553396fc36bc4fa850110859fedfce,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_slow.spef,89346884,b4e49dd7862bd4f00c0b7d8b21aed2a5e7c9b24e84d3b82456e6ae3c3a58e01c,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_typ.spef,89364755,18ed64af83a373409071e022bb9f45f9a61963fa0b180721b8f2572a48a1f009,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_fast.spef,89394636,291e498aa090867b90c836f0a53b48a2dbeca271dde42afbeb4bae022c2e8878,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_func.sdc,242634,835f527f8372f5c11442718390536af1f5e2b70ed2477ca88d3f2d57e17b8ea9,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
straw_trigger_shift.sdc,242317,bc0f71dde10e91a5df28de2f7a71cb5ae3bffff7dc120094197082ceb6e64f2c,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
readout_west_pins.csv,5791,cc3a6000fc8f815639ce2dd0f6bdeab5ec496934d0f9f0bebcfa6e775f176514,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
readout_east_pins.csv,6311,bff62b4047e172750133d5966bb1fd6c1156686d1ad27df4ef667c36460ea2f2,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
north_pins.csv,6399,133fe8992a4d55dcd24a5b2ac76ba6ca4460b815046420650afd1caff6fc58e4,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
south_pins.csv,6090,7cc5743c77fcf8670e3b636b180e9f621c6e344eb03abe14ec1a641892f62fa4,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_slow_setup.rpt,82058,254224624b4abbf2113d029e076bfc68435391bbc05ab9fea1b76eda51007435,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_slow_hold.rpt,64630,a0f7e14f608b0d1d6c7af41a7efe1f9eb4f8c5dee0f532e984adb7c682b54afe,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_slow_clocks.rpt,1965,79e899e5723764e5b624e9561ca2f3cc6aa73b0e876486b553232eb9568bd4f0,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_typ_setup.rpt,76537,8e5fa62fbfe79f5d84384f90106402d61fc6eefc1706c044151701b69468375c,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_typ_hold.rpt,64609,0a41450c202367a01ed8fc32218db0a6fec23e005e3de85c044a2d26f6fa1ca6,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_typ_clocks.rpt,1946,9803486a571eb727245a360d1983aa4413e92da7c63f716257679c6e104d3600,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_fast_setup.rpt,76703,9f93c3e5086f4029515901e5df5547406668446bbbf7c1798a8bd7f7e07bea2e,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_fast_hold.rpt,64658,1d7d498cfd1c5b7b57eea2852d75b929d9f908dd5bf31b6fca46085835711087,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/straw_trigger_fast_clocks.rpt,1947,b191f2d1790482b9d0877f2f5792cbde0713ab5cc1c4bdc56047506183624034,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/decision_loop_slow.rpt,38190,b4390e69650937802d68fe2936e6b9c07a49bfc38dd367262892b0ca29c4c97f,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/decision_loop_run15.txt,18275,09a1d5f689b52793447795b098e9cf61198930e1bf8ef32f886df98297bb42d6,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
fill/keepout.txt,793,ce43b71456a2aa6a0a12ab25fa50ff0702710560f357dbcadab88e8d506aca09,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
fill/fill_timing.txt,15023,ea02fa826c419d294fac6d446d29a8457c135440a771ab0c82c230f8ea63b10f,run15,14d53d08db849f6065ff2e6d85acc862e8acf07e
