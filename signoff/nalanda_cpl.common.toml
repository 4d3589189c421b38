# what release 1.x and the eight-lane derivative share: macros, modes, scan
# ports, crossings and the project's port budgets
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
# the kit's own views; the flow platform's copy states the 64x64 output limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# the kit's own views; the flow platform's copy states the 64x64 output limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
# the kit's own views; the flow platform's copy states the 64x64 output limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nalanda_cpl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nalanda_cpl.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# test_mode bypasses the reset synchronizers, so the tester drives reset directly
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds reset steady while the clocks run"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request_reg", "u_config_cdc.config_acknowledge_reg", "u_config_cdc.status_request_reg", "u_ring.status_acknowledge_reg"]
reason = "request and acknowledge of the two four-phase handshakes, one bit each through cpl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_holding[*]_reg"]
to = ["u_config_cdc.cfg[*]_reg"]
reason = "configuration held in the ring domain, loaded only while the handshake is idle and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_data[*]_reg"]
to = ["u_ring.snapshot[*]_reg", "u_ring.snapshot_configured_reg"]
reason = "status held in the core domain, loaded only while the handshake is idle and stable until the acknowledge returns"

# scan ports: 40% of the core period each way in func, where they only carry
# capture data, and of the 40 ns shift period in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_ring_in", "scan_ring_out"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# the functional budgets also hold at the shift period
[[timing.port]]
name = ["west_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["east_*"]
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
