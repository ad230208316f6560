include = ["signoff/lect.limits.toml", "signoff/lect.feed.toml"]
design = "design.json"
patience = 4                       # 187,000 cells: proofs, gate simulation and the decks take hours

[files]
synth = "build/lect/1_synth.v"
odb = "build/lect/6_final.odb"
gds = "build/lect/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lect_func.sdc"]
vars = { CORE_PERIOD = "7.518" }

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
