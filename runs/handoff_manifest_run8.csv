file,bytes,sha256,run,commit
straw_trigger.gds,98167548,2e77c7498853a69333e701ef5a14dd613f578a63461e2ddc7a93732455bdaace,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger.lef,87847,184ca45b057064ea00e860c45032343651b85504732139ad2f914352055a32ba,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger.v,11632072,d415c1023aded879a9c12a347630e72e97a16564d89f9672aed3ae4ddab4dcfa,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_slow.lib,398701,3120a041b162e34167d322fe31be8e40ecc23cfca417dda6620b2503978988a1,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_typ.lib,398702,faaf7b4147d84a01c080820eb1799979d35608f445d3eea2a20752d52de738c3,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_fast.lib,398702,17fd27fab4a0a183ed689a1f78a70c103e0fbe639752e718a5f99dd4e00a5682,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_slow.spef,89696301,bc0a0a0a99ea57434daf94964039cdb18ede55e35e50b0c38d7edb05891c380c,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_typ.spef,89714973,91f9cc9e07ffc0e2fff7597102b9a16b93ff38af7365d950bbbbc6364a506f70,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_fast.spef,89745665,6c2767480e946e1e574b45dbfaf1baeef2c1bfbf6a8229b7a6e1b8c323c68a20,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_func.sdc,236404,a295aef534a76b8f3aa0129edd82ec28d29addff5e850ea47a097e4a587adc5f,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
straw_trigger_shift.sdc,236101,d5f03955a3ab33a111cf0b971614b29caa25e14e6fe433fe52c735313f4cba4c,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
readout_west_pins.csv,5791,a5555fb4c68caa522a87cb4c6ff112c38f9d3ce249d879c7364666e5febfec9d,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
readout_east_pins.csv,6311,8f80b8b81ff0ebff4d92ec31a14dda4332804a316f8c6ce8a532f9351e4c581e,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
north_pins.csv,6399,c91e7e00a4dbae5abaa5e281151bd9186d3e868190b691df1c312b1840080bc8,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
south_pins.csv,6089,6a560464ae27214028c2a39e1156d7ab4856aee9022ff802b583a9509050d675,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_slow_setup.rpt,86119,89bb82b70521c1d3a1e139eb1bce75b26f4bc0f02750a856f1171acfb3ad9849,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_slow_hold.rpt,65620,34947c1dc5cc9ca9303155ebd2ccae501a1d511ed8a21cd8f9281755017ecc57,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_slow_clocks.rpt,1959,0c9fddc4060c544b4b72f3ff228ef74887aaa67e2c56f2c9e6e61bb73725695d,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_typ_setup.rpt,75307,85936dd053e5fcf19df01a108ed4ceb18c3bc4df089f6d91e3884a20c75884ee,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_typ_hold.rpt,65609,727f6372bb7e6c3bd38b928eabbf050d965bebcc6f666c017f4dfc783ee713e2,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_typ_clocks.rpt,1972,26d712e34bff9e8e71455d76e004ab4182a11c3343aaa26e858c7e2ef90c8e1b,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_fast_setup.rpt,75339,e7d5885b507a75978d873b6eecffab54fdbf1c79a87dc3eec5b516826574b741,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_fast_hold.rpt,65396,42629ced87609ade64a3ba81bbc109d2448d4dece90b1fa08bfa5c40008b757f,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/straw_trigger_fast_clocks.rpt,1973,060f351132d2180c053ca88a3a053fced0bc970d98f3865a8cd730f7f5ba8d10,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/decision_loop_slow.rpt,42724,fe894a1d271d3ba811792f4bfebf83765ae104436f6da8378346735de241a309,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/decision_loop_run8.txt,19196,b2d48c8827b30144381dcb03b83ef9cfc6cf12703c56280533260dc3671483bc,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run8,d0698a61412f1f33bfa9fbe4153c5e19ca4b99dd
