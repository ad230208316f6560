include = ["signoff/lect_eco.limits.toml", "signoff/lect.feed.toml"]
design = "design.json"
patience = 4                       # 187,000 cells: proofs, gate simulation and the decks take hours

# A trial on another base sets these with -D.
[vars]
base = "build/lect/6_final.odb"
synth = "build/lect/1_synth.v"
eco = "build/lect_eco"

# The timing ECO leaves the logic as synthesized, so the final netlist is proved against the base's
# synthesized netlist (equiv) and the frozen RTL (rtl).
[files]
synth = "$synth"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[frozen]
start = "$base"
keep = ["ports", "logic", "pins", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the 138 MHz revision is a timing ECO on the routed base: sizing, buffers and moves only, with the base's netlist function, pins, outline, clock tree and TopMetal1 grid"

[[mode]]
name = "func"
sdc = ["constraints/lect_func.sdc"]
vars = { CORE_PERIOD = "7.246" }

[[mode]]
name = "shift"
sdc = ["constraints/lect_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low, and the chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_clean_reg", "u_output_fifo.read_pointer[8]_reg", "u_output_fifo.read_pointer_gray[*]_reg", "u_output_fifo.record_count_gray[*]_reg", "u_output_fifo.write_clean_reg"]
reason = "Gray-coded FIFO pointers and record count, and the two clean flags, each through a two-flop synchronizer in the other domain. A core reset clears the record count at once, which is not a Gray step, and the count then passes three more link flops than core_active on its way to the read side's issue logic, so header issue stops at least one link edge before the disturbed count arrives, even when the two paths fall on either side of an edge and the core_active synchronizer resolves late"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_1_reg", "u_core_reset_sync.stage_2_reg"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.stage_1_reg", "u_link_reset_sync.stage_2_reg"]
modes = ["func"]
reason = "the link reset pin asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_2_reg", "u_link_reset_sync.stage_2_reg"]
modes = ["func"]
reason = "each synchronized reset also clears the output FIFO's other side through a reset synchronizer in that domain"

# LATE CHANGE
[[goal]]
figure = "eco_touched_pct"
# logic_cells, the synthesized count, lies below the routed base's standard cells, so the share reads high.
value = "100.0 * (cells_resized + cells_added + cells_moved + cells_removed) / logic_cells"
max = 6.0
