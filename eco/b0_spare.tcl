yosys read_liberty -ignore_miss_func $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_verilog eco/b0_spare.v
yosys hierarchy -check
yosys proc

# cells of the spare version
yosys select -module b0_spare
yosys stat
yosys select -clear

# equal to the RTL's statement from reset, by induction
yosys async2sync
yosys miter -equiv -flatten -make_outputs b0_spare_rtl b0_spare b0_spare_miter
yosys hierarchy -top b0_spare_miter
yosys flatten
yosys opt -fast
yosys sat -verify -prove trigger 0 -set-init-zero -tempinduct -seq 1 b0_spare_miter
