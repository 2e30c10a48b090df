# Macros, inserted scan, port budgets and crossings of every level

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Sign-off corners, each with the kit's own standard-cell library
# (revision 0.1.4) in place of the flow platform's copy (revision 0.1.3),
# which sign-off would read by default. The SRAM macros keep their views.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "adc*"
modes = ["scan_shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "dac*"
modes = ["scan_shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "stim*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "corrected*"
modes = ["scan_shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "cmd*"
modes = ["scan_shift"]
input_ns = [0.0, 25.0]

# Scan ports are idle in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two stages of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "link reset, asserted asynchronously and released through the two stages of u_link_reset"

[[crossing]]
scheme = "reset"
from = ["u_bridge.core_ready", "u_link_reset.second_stage"]
modes = ["func"]
reason = "each half of the bridge takes the other domain's reset through a two-stage synchronizer of its own clock, so it is cleared at an edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n"]
modes = ["scan_shift"]
reason = "scan_en forces both reset synchronizers released while the chains shift, so neither reset acts in this mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
stages = 3
reason = "request toggle of the bridge into the core half, one stage longer than the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
reason = "acknowledge toggle of the bridge into the link half"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_data"]
reason = "held from before the request toggles until it is acknowledged, and written only when the synchronized request toggles"
