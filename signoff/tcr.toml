include = "signoff/tcr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tcr.v"
def = "build/flow/final/tcr.def"
gds = "build/flow/final/tcr.gds"

# MEMORIES

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL declares the ports and ties scan_out low"

# RESET

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode scan_en holds the synchronized reset inactive, so the outside reset reaches no flop"

# SRAM OUTPUT PINS

[[timing.macro_pin]]
name = ["u_pilot_ring.u_bank*.u_macro/A_DOUT*", "u_lock_detect.u_state_ram.u_macro/A_DOUT*"]
reason = "the platform's Liberty of the single-port SRAMs gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip that no wire meets; the kit's own views and the SDC set 64 fF on these pins"
