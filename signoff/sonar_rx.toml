include = "signoff/sonar_rx.limits.toml"
design = "designs/sonar_rx.json"

[files]
synth = "build/sonar_rx/synth/sonar_rx.v"
def = "build/sonar_rx/final/sonar_rx.def"
gds = "build/sonar_rx/final/sonar_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/sonar_rx_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/sonar_rx_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "channel_slice"
lef = "build/channel_slice/final/channel_slice.lef"
gds = "build/channel_slice/final/channel_slice.gds"
lib = { slow = "build/channel_slice/final/channel_slice_slow.lib", typical = "build/channel_slice/final/channel_slice_typ.lib", fast = "build/channel_slice/final/channel_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_mode only bypasses the reset synchronizers"

# Scan ports in functional mode: the scan mux inputs and chain ends of both clocks
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
