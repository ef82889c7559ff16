yosys -import

set cell_lib $::env(CELL_SLOW_LIB)

# kit cells and memories as black boxes with their Liberty pins
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}

read_slang --top straw_trigger {*}$::env(DESIGN_FILES)
hierarchy -check -top straw_trigger

synth -top straw_trigger -flatten -booth -noabc
opt_clean -purge

# flops keep their register names, bit by bit, for equivalence
splitnets
yosys rename -wire

# Every flop maps to the one without Q_N: its scan twin is the 63.5 um2 flop that
# scan replacement puts in, and the kit has no flop without a reset pin.
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_sdf*
opt

set constraints [open build/synth/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 10.0"
close $constraints
abc -script flow/abc_delay.script -liberty $cell_lib -D 7142 \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 \
  -constr build/synth/abc.constr
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

check -assert
tee -q -o build/synth/stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec build/synth/straw_trigger.v
