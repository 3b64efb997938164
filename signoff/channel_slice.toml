include = "signoff/channel_slice.limits.toml"
design = "designs/channel_slice.json"

# The bench runs take up to about two minutes each alone, and up to ten when the sign-off checks share the machine,
# which the default time-out of ten minutes a run did not allow (the slice's run ping, beside the gate-level runs).
patience = 4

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

# The gain SRAM stands only in the top's RTL, which the slice's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["u_dump_store.g_entry*.u_word.*", "u_integrator.g_acc*.u_word.*", "u_config.g_shadow*.u_word.*", "u_config.u_working.*"]
reason = "the dump entries, the sums and the shadow and working coefficients are latch words behind held write registers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; scan_mode only bypasses the reset stage"

# Port budgets of the slice, the same as the constraint set's budget table (constraints/channel_slice_budgets.tsv),
# which make slice-budgets holds the top to at all four slice positions
[[timing.port]]
name = ["elem_*"]
modes = ["func"]
input_ns = [-0.2, 4.0]

[[timing.port]]
name = ["cfg_*", "sonar_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["out_*", "status_*"]
modes = ["func"]
output_ns = [-0.1, 3.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.1, 6.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["elem_*"]
modes = ["scan"]
input_ns = [-0.2, 13.0]

[[timing.port]]
name = ["cfg_*", "sonar_rst_n", "scan_in*"]
modes = ["scan"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = ["out_*", "status_*", "scan_out*"]
modes = ["scan"]
output_ns = [-0.1, 13.0]

[[timing.port]]
name = ["*"]
modes = ["scan"]
driver = "sg13g2_buf_4"
load_ff = 20.0
