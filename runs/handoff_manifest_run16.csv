file,bytes,sha256,run,commit
straw_trigger.gds,98941896,6d7fb2b8e136871f5665be859833da798fdbf0ef12bdfe8ffad1a271b1380a6e,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger.lef,280293,e1e454e133f10d11bcbea9dfac552668b2b0c2b0caf5a02862a1765c1382e6b4,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger.v,11458716,a362f15f73635195807b7da2446743672828418cda45ddc26ccd07f6cf93fc5a,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_slow.lib,398659,2614c27501cda5f866b71c6b7ac4b046a84e4af9bc1c79b804468f3398ba9d46,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_typ.lib,398687,df646b3077c520c920bdffd842fa8db3f3ffcfe54b33f799a744d01c87792f4e,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_fast.lib,398695,fcc4b8f7adb3d7a0d8b6623a62d8482955553396fc36bc4fa850110859fedfce,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_slow.spef,89346884,06631d179db4b45a90024fe0f2b7ca0b761ab6e327e7f6e2670ffa55e9277c83,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_typ.spef,89364755,e473606ede6941fef7213fd90cefbfacc6cce008abfb3953a34a527d1651919d,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_fast.spef,89394636,9b8bdc3ba0cc78c9aaeacead048ec7c4dc9ff285ca12c5a3563126d369937e95,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_func.sdc,242634,835f527f8372f5c11442718390536af1f5e2b70ed2477ca88d3f2d57e17b8ea9,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
straw_trigger_shift.sdc,242317,bc0f71dde10e91a5df28de2f7a71cb5ae3bffff7dc120094197082ceb6e64f2c,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
readout_west_pins.csv,5791,cc3a6000fc8f815639ce2dd0f6bdeab5ec496934d0f9f0bebcfa6e775f176514,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
readout_east_pins.csv,6311,bff62b4047e172750133d5966bb1fd6c1156686d1ad27df4ef667c36460ea2f2,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
north_pins.csv,6399,133fe8992a4d55dcd24a5b2ac76ba6ca4460b815046420650afd1caff6fc58e4,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
south_pins.csv,6090,7cc5743c77fcf8670e3b636b180e9f621c6e344eb03abe14ec1a641892f62fa4,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_slow_setup.rpt,82058,00b4a1e8413cdc37afa1cdb2ae69c049f9a07495063f976e487500baee2877fc,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_slow_hold.rpt,64630,5e533d662fc119a6f0dba5ef8733a96a654c0fad252c29e263f0916d93a7e5a2,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_slow_clocks.rpt,1965,e44a94c1b0a94dc4052399b0fc434c3fcfbeca8c18fb42cac99e32b75c8f406e,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_typ_setup.rpt,76537,ec932742e81a67d9b28a7a54798b59fff728a6e9bb04ebe0e751425b2f863b64,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_typ_hold.rpt,64609,89ae17994ced1d38a28e01d1124506fa042d3175b8bc73c7edb319e707fb026d,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_typ_clocks.rpt,1946,1685bcdda9524aa2d0de59fd6e5ebfc9612fbb5aeda9755552c4b0ed6750f52e,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_fast_setup.rpt,76703,3c91513837976c7b841124a8ed549e5a5ed375cf80945c5b1ee95f32ac9234c3,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_fast_hold.rpt,64658,c394272c2c6ad6402e8b0692a9f8b391734dad50bd1d95b53aaed0380abc4505,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/straw_trigger_fast_clocks.rpt,1947,06e2823720b467ba043ef46fbbbb6f1348f2a921f1eb23a7a58c32991ef1a562,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/decision_loop_slow.rpt,38190,d746f67605ed18e6c61170696abedec8193da0e5b4952c76e23d65881ba8fc3a,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/decision_loop_run16.txt,18275,01165a38cf4b6fa9f7f0d3777bb9b8fdfd0f37d18bc474e14ca39e40a2eaef5f,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
fill/keepout.txt,793,ce43b71456a2aa6a0a12ab25fa50ff0702710560f357dbcadab88e8d506aca09,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
fill/fill_timing.txt,15023,9ed1f0079e2bc6b3eab77c76ed43021cab3d25056ff21e8b85aca2de7cef8e2e,run16,efc7c2c29cb3ebcaa4452cdd6e8a05da4db8d779
