include = ["signoff/icc.limits.toml", "signoff/icc_feed.toml"]
design = "design.json"
# a flat block of about 230,000 instances: tool time-outs are tripled
patience = 3

[vars]
stage = "6_final"

[files]
synth = "build/icc/synth.v"
odb = "build/icc/$stage.odb"
gds = "build/icc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The platform's 256x48 views give A_DOUT a max_capacitance of "6.4e-14" pF, a unit slip for the 0.064 pF of
# the kit's own views, which no wire meets.
[[timing.macro_pin]]
name = ["u_bin.u_coef.u_macro/A_DOUT*"]
reason = "the platform's Liberty gives 6.4e-14 pF where the kit's gives 0.064 pF; held to the SDC's limit"

# resets in scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive every reset directly while the tester holds them"

# resets
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core_reset.stage*"]
reason = "the AHB domain samples the core's synchronized reset through the two-flop icc_reset_copy, so its effect there starts and ends on hclk edges; the acknowledge that the core's reset clears passes four flops, so the copy has cleared the handshake before that clear could reach the response, even if its first flop takes the reset one edge late and resolves late"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asserted asynchronously and released through icc_reset_sync in the core domain, whose output the AHB domain samples"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_reset_core.*"]
reason = "released on hclk by the fabric and sampled in the core domain through the two-flop icc_reset_copy, so the handshake's clear starts on a clk edge and a write is taken whole or not at all; the request toggle that hresetn clears passes four flops, so the copy has cleared the handshake before a withdrawn request could be captured, even if its first flop takes the reset one edge late and resolves late"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_reg"]
stages = 4
reason = "request toggle from the AHB front end, taken by the four-flop icc_sync in the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg"]
stages = 4
reason = "acknowledge toggle from the register file, taken by the four-flop icc_sync in the AHB front end"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr*", "u_ahb.req_write*", "u_ahb.req_wdata*"]
reason = "address, direction and write data are held from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata*"]
reason = "read data are held from the acknowledge toggle until the next request"

# AHB inputs that a word-wide slave with no wait on sequential transfers does not need
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; NONSEQ and SEQ are served alike, so only htrans[1] is read"

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# the floorplan and scan check must see a misplaced bank
[[fault]]
name = "bank_gap"
build = "openroad -no_init -no_splash -exit scripts/fault_bank_gap.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "MISS bank gap"
needs = ["build/icc/5_place.odb", "build/icc/1_scan.odb", "build/icc/synchronizers.txt"]

# the netlist simulations must see a broken chain and a cut reset in the final netlist
[[fault]]
name = "swapped_scan_data"
build = "tclsh tests/faults/damage_netlist.tcl swap_scan build/icc/6_final.v"
command = "scripts/scan_shift.sh build/icc/6_final.v"
says = "FAIL scan shift"
needs = ["build/icc/6_final.v", "build/icc/chains.rpt"]

[[fault]]
name = "cut_hresetn"
build = "tclsh tests/faults/damage_netlist.tcl cut_reset build/icc/6_final.v"
command = "scripts/reset_sim.sh build/icc/6_final.v"
says = "is unknown"
needs = ["build/icc/6_final.v"]

# the feed point check must see a feed point that is missing
[[fault]]
name = "missing_feed_point"
build = "sed -i '0,/TopMetal1/{/TopMetal1/d}' signoff/icc_feed.toml"
command = "$PYTHON_EXE scripts/check_feed.py build/icc/6_final.def"
says = "crossings without a source"
needs = ["build/icc/6_final.def", "build/icc/feed_points.toml"]
