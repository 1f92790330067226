include = ["signoff/icc.limits.toml", "signoff/icc_feed.toml"]
name = "icc_b0"
# the copy of the sources that eco/apply.sh patches to revision B0
design = "build/b0/src/design.json"
patience = 3

[vars]
stage = "6_final"

# synth is the resynthesized B0 RTL, which equiv compares with the B0 layout; rtl compares it with the B0 RTL
[files]
synth = "build/b0/synth.v"
odb = "build/b0/$stage.odb"
gds = "build/b0/6_final.gds"

# B0 is a metal-only change of the signed-off A0 layout on its spare cells
[frozen]
start = "build/icc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision B0 changes only Metal1 to Metal5 wiring and vias to reconnect spare cells that A0 placed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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


# Revision B0's own faults. The bench must see each of these slips in the B0 RTL of the patched copy.
[[fault]]
patch = "tests/faults/b0_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b0_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b0_no_suppress.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b0_limit_inclusive.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/b0_stale_compare.patch"
fails = "bench"

# the layer XOR must see one moved cell in B0's GDS
[[fault]]
name = "b0_moved_cell"
build = "$PYTHON_EXE tests/faults/move_cell.py build/b0/6_final.gds build/b0/6_final.gds"
command = "$PYTHON_EXE scripts/xor_layers.py build/icc/6_final.gds build/b0/6_final.gds"
says = "layers below Metal1 differ"
needs = ["build/icc/6_final.gds", "build/b0/6_final.gds"]

# the spare count must fail a B0 netlist with 31 more spare cells in use
[[fault]]
name = "b0_spares_over_limit"
build = "$PYTHON_EXE tests/faults/use_spares.py build/b0/6_final.v build/b0/6_final.v 31"
command = "$PYTHON_EXE scripts/count_spares_used.py build/icc/6_final.v build/b0/6_final.v"
says = "over the limit of 30"
needs = ["build/icc/6_final.v", "build/b0/6_final.v"]
