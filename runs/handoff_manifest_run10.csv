file,bytes,sha256,run,commit
straw_trigger.gds,98167548,bca6846a2d2b020e19c5c95aa6399ee5bde8f00329fd050e0255412a62a28094,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger.lef,87847,184ca45b057064ea00e860c45032343651b85504732139ad2f914352055a32ba,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger.v,11632072,d415c1023aded879a9c12a347630e72e97a16564d89f9672aed3ae4ddab4dcfa,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_slow.lib,398701,3120a041b162e34167d322fe31be8e40ecc23cfca417dda6620b2503978988a1,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_typ.lib,398702,faaf7b4147d84a01c080820eb1799979d35608f445d3eea2a20752d52de738c3,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_fast.lib,398702,17fd27fab4a0a183ed689a1f78a70c103e0fbe639752e718a5f99dd4e00a5682,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_slow.spef,89696301,c61de0f86298c2a4ad6f1388aee0844aaa5a23a02d28398c0f02f748f26f9214,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_typ.spef,89714973,97470ef5f2915f957f28318631da5d975f0d587d02615fa57857bdaff1d43830,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_fast.spef,89745665,6935f3623dc148de96717063c2036ffad7fd6ae068f29f7be5ab1e82e78d7d67,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_func.sdc,236404,a295aef534a76b8f3aa0129edd82ec28d29addff5e850ea47a097e4a587adc5f,run10,36583b4915ef19449de26121b526cfcc5f0d0057
straw_trigger_shift.sdc,236101,d5f03955a3ab33a111cf0b971614b29caa25e14e6fe433fe52c735313f4cba4c,run10,36583b4915ef19449de26121b526cfcc5f0d0057
readout_west_pins.csv,5791,a5555fb4c68caa522a87cb4c6ff112c38f9d3ce249d879c7364666e5febfec9d,run10,36583b4915ef19449de26121b526cfcc5f0d0057
readout_east_pins.csv,6311,8f80b8b81ff0ebff4d92ec31a14dda4332804a316f8c6ce8a532f9351e4c581e,run10,36583b4915ef19449de26121b526cfcc5f0d0057
north_pins.csv,6399,c91e7e00a4dbae5abaa5e281151bd9186d3e868190b691df1c312b1840080bc8,run10,36583b4915ef19449de26121b526cfcc5f0d0057
south_pins.csv,6089,6a560464ae27214028c2a39e1156d7ab4856aee9022ff802b583a9509050d675,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_slow_setup.rpt,86120,663265eeed8cfd6d8ccac71fd73ed46e9af05bf789603f4ec9782433d6275106,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_slow_hold.rpt,65621,c49d84eef8088c88161e636ad6702622363f77b1d50302b9eec8ad9fa9f11957,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_slow_clocks.rpt,1960,256715199bda6741661c7147d8acba285e84a046f7485212de34115ed3c5f9bb,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_typ_setup.rpt,75308,5f2d4f7111390bb1758ad55989779749a7243c255239e5afb908241a85a93b88,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_typ_hold.rpt,65610,50b7c2426f1f4d1de751260b6072d8c4eec7ff34f227eb6a0cc5175bf1cf52fb,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_typ_clocks.rpt,1973,4e63a3bcff24162e2eb43eae77c29ccabedf8f11b629e2ee397f7c41f059d21a,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_fast_setup.rpt,75340,af565fe2f70ec8c478b407d27af231fa4183b4a17c6adbb4a35d007e92173b63,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_fast_hold.rpt,65397,860fa5d4b2ff3a6755bfdac02cb6f8ba63798af5c1a1c7be17db90a142c28ae4,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/straw_trigger_fast_clocks.rpt,1974,e722162214ca9f795f2eb68bd9abe0a241524e31d043a2e53dc20a50d2938afc,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/decision_loop_slow.rpt,42725,f3c6e85670f3f5d3d38785ffcdec3e0886741e4ea2a62a526c7155445c49ce0c,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/decision_loop_run10.txt,19197,319c4b307c0561df62a8890fa7fc5a9634ea783e2851b23df6e944f251c1f094,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/loop_exceptions_func.rpt,3726,bc3baca6afb24bf0677592a7ef6b007f24f8ece245f766444b93faf95ccdc4a4,run10,36583b4915ef19449de26121b526cfcc5f0d0057
timing/loop_exceptions_shift.rpt,3795,fbef6383c7c3974593d6039c8b53351b061abf08cd50226daa2765f9fbaed513,run10,36583b4915ef19449de26121b526cfcc5f0d0057
