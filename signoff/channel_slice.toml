include = "signoff/channel_slice.limits.toml"
design = "designs/channel_slice.json"

[files]
synth = "build/channel_slice/synth/channel_slice.v"
def = "build/channel_slice/final/channel_slice.def"
gds = "build/channel_slice/final/channel_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel_slice_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/channel_slice_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_mode only bypasses the reset stage"
