file,bytes,sha256,run,commit
straw_trigger.gds,96843770,a0926efda4c4893e9918363c770a6e22376d4c624e9f66b0f4dcba8d8c94778d,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger.lef,283131,9d678a86c05dc1794e7fc5afca90b08287abbb5745b5c344cc8e3243fb48f44e,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger.v,11349459,80f9c25812db334cbc83ca11facfbc431b4a54a083df01413089eca38c01d0a9,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_slow.lib,398588,80f2442458eb17684f95ec7fad865c3d2d3b607e020f41571dca25b5fe3250ba,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_typ.lib,398609,5b73fe0ebb95b930b95ce413f12c1ea368ab2a8858046248fa957efdecf352c4,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_fast.lib,398645,c12d1fddcf6a95a40685ed8e2cceccfefdf0ffac07b987d5767c6413e317341f,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_slow.spef,88654226,07a49d65739903c5e3f5779d64b8b382d6be611491cbc647ca24a30d9de6bca9,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_typ.spef,88671624,7f5d4a63c25282b449d67e900fa58e6504b4aaba4822aca4815840455e5a0f88,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_fast.spef,88703494,815ac68c96ade26f415f7c9fdd7b3d3dfccd9e372119d29a838e2c7052e8b538,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_func.sdc,235684,c353358df360dac259a08ac4b45b61583b05c7e23db1a7682bd8a4bda638d7c7,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
straw_trigger_shift.sdc,235383,83155dc413e24373ae1d75f4fe7083d752fbd1419104c60203bdfd0350d49d7c,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
readout_west_pins.csv,5791,a5555fb4c68caa522a87cb4c6ff112c38f9d3ce249d879c7364666e5febfec9d,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
readout_east_pins.csv,6311,8f80b8b81ff0ebff4d92ec31a14dda4332804a316f8c6ce8a532f9351e4c581e,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
north_pins.csv,6399,c91e7e00a4dbae5abaa5e281151bd9186d3e868190b691df1c312b1840080bc8,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
south_pins.csv,6089,6a560464ae27214028c2a39e1156d7ab4856aee9022ff802b583a9509050d675,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_slow_setup.rpt,80957,56f1f6cfe3f000a5ca5d6ad10ce30d13f50c63398d7f778eab3afd406e353195,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_slow_hold.rpt,64982,d2aa81f0b9b769edf4b2b549b49d75e715ac5972facd25e2acd3809aa37bb038,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_slow_clocks.rpt,1926,0b4d334cfaf59abdf02762b31de40462e8919f775f7f597c476534a5e5575dae,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_typ_setup.rpt,75568,1c243ff444cc98ea72dca40f17621366cf1ff46452173f928e7f663947e7d03e,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_typ_hold.rpt,64832,9119325507b1c94c7cec5563b3c413cdbf046b6cf16c0f6c113cb5fc407c6889,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_typ_clocks.rpt,1925,a8e4f1846a7e6658cb5ea5e4daa53ef00a822efdebc776c5fc1cd50e30a931d9,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_fast_setup.rpt,75642,b0c04afa8d8b7b195cc1a7c4304f744a51c24e98752d9c6477ce7b6be270069a,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_fast_hold.rpt,65168,da7ccef0d0262549bc5f86b0665f579c0d69e30b23511b0f0aacc682a7b8d419,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/straw_trigger_fast_clocks.rpt,1948,7debf1787ca086782acfea2f9e8b8c6c4cff2581006220ce593aca1829ce3d25,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/decision_loop_slow.rpt,38926,0d8932f5ca711a0411231c40bb3506b71eba5b1f5a3c4fff0354ecb2b90317cb,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/decision_loop_run11.txt,18867,5b31d0e47046e08965d56aeb287f6830469819e85dcb3c8e13a6e1ea33ccf705,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run11,0e8ffaa8a52392f1be988f297288e71a494e9644
