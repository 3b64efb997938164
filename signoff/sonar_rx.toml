include = "signoff/sonar_rx.limits.toml"
design = "designs/sonar_rx.json"

# The bench runs take up to about two minutes each alone, and up to ten when the sign-off checks share the machine,
# which the default time-out of ten minutes a run did not allow (the slice's run ping, beside the gate-level runs).
patience = 4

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

# The AHB-Lite slave takes every transfer as a single word and checks no protection (interface document, section Top level ports).
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats bursts as single transfers, ignores the protection bits and tells an active transfer by the high bit of the transfer type alone"

# The register file's copy of the coefficients is held in latch words behind the words' lane clock gates.
[[allow]]
what = "latch"
names = ["u_regs.g_coef*"]
reason = "each coefficient word is a row of latches that its lane clock gates open in the first half of the cycle after a write, loaded from one shared write data register"

# Clock-domain crossings of the bus bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request", "u_bridge.written_toggle", "u_regs.irq_level"]
reason = "the bridge's request, acknowledge and write toggles and the interrupt level each enter a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_sonar_reset.stage2", "u_fabric_reset.stage2"]
reason = "each domain's synchronized reset is read by the other domain's bridge half through a two-flop synchronizer, to refuse or cut off accesses while that domain is in reset"

[[crossing]]
scheme = "reset"
from = ["sonar_rst_n"]
reason = "the sonar reset port asserts the sonar domain's reset synchronizer asynchronously and is released through its two stages"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_sonar_bus_reset.stage1", "u_sonar_bus_reset.stage2"]
reason = "the bus reset reaches the sonar domain only through a reset synchronizer of its own, which resets the write toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_addr", "u_bridge.request_wdata"]
reason = "the request word is loaded with the request toggle and held until the acknowledge returns; the sonar half copies it under its clock gate, which opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "the response is loaded before the acknowledge rises and held until the next request; the fabric half samples it under its clock gate, which opens on the synchronized acknowledge"
