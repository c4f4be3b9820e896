include = "signoff/ldr_top.limits.toml"
design = "designs/ldr_top.json"
patience = 4

[files]
synth = "build/ldr_top/synth.v"
def = "build/ldr_top/final.def"
gds = "build/ldr_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.v"]

[[macro]]
name = "ldr_tile"
lef = "build/ldr_tile/ldr_tile.lef"
gds = "build/ldr_tile/final.gds"
lib = { slow = "build/ldr_tile/ldr_tile_SS.lib", typical = "build/ldr_tile/ldr_tile_TT.lib", fast = "build/ldr_tile/ldr_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ldr_top.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldr_top.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldr_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ldr_top.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the scan flops, stitches the chains by placement and wires the tiles' chains to the pins; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain changes clock and at the chain ends"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst[*]", "ahb_hprot[*]", "ahb_htrans[0]", "ahb_hwdata[19]", "ahb_hwdata[2*]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the register port ignores: only word accesses are decoded, bursts and protection are not used, htrans[1] alone tells a transfer from IDLE or BUSY, and no writable register has bits above 18"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read-data bits that are 0 in every register of the map, the ID value included"

# Ports that the locked port entries leave without a budget. hresetn belongs to the
# register port (1.0 ns, as ahb_*); the scan pins are timed in shift mode only.
# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cmd_req", "u_ahb_regs.cmd_ack", "u_ahb_regs.status_req", "u_ahb_regs.status_ack", "u_tap.start_req", "u_tap.start_ack", "u_tap.status_req", "u_tap.status_ack"]
reason = "toggle handshakes of the register port's core writes and status mirror (hclk and clk) and of the TAP's MBIST start and status (tck and clk); each toggle passes a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cmd_kind", "u_ahb_regs.cmd_data", "u_ahb_regs.cmd_port"]
reason = "a core write's kind, data and port are held on hclk from the request toggle until its acknowledge; clk takes them only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cmd_ok"]
reason = "the answer to a core write is held on clk with the acknowledge toggle; hclk takes it only when the synchronized acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.status_hold", "u_ahb_regs.event_hold"]
reason = "the status mirror and the events are held on clk from the status toggle until its acknowledge; hclk takes them only when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_hold"]
reason = "the MBIST status is held on clk from the status toggle until its acknowledge; tck takes it only when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_select"]
reason = "the SRAM select of a TAP start is held on tck with the start toggle; clk takes it only when the synchronized toggle arrives"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_port_q*", "rst_manager_q*", "rst_status_q*", "rst_transport_q*", "rst_centre_q", "rst_mbist_q", "rst_registers_q", "rst_tap_q"]
modes = ["capture"]
reason = "in test mode the reset mux takes the core reset straight from its pin, as scan capture needs; the tester drives rst_n on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_port_q*", "rst_manager_q*", "rst_status_q*", "rst_transport_q*", "rst_centre_q", "rst_mbist_q", "rst_registers_q", "rst_tap_q"]
modes = ["func", "mbist"]
reason = "test_mode is 0 in these modes, so the reset mux passes the synchronizer's output; the mapped mux keeps the consensus term of its pin and synchronizer inputs, a structural path that cannot change its output"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_reset_sync.first_stage", "u_ahb_regs.u_rst_sync_hclk.first_stage", "u_ahb_regs.u_hresetn_sync_clk.first_stage"]
reason = "the core reset is synchronized on clk and, for the core-in-reset flag, on hclk; the register-port reset is synchronized on clk for the clk halves of its handshakes"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tap.start_pending", "u_tap.pending_select", "u_tap.start_req", "u_tap.start_select", "u_tap.status_ack", "u_tap.mbist_status", "u_tap.u_start_ack_sync.first_stage", "u_tap.u_start_ack_sync.q", "u_tap.u_status_req_sync.first_stage", "u_tap.u_status_req_sync.q"]
reason = "the tck half of the MBIST handshake is cleared asynchronously by the core reset, because tck may be stopped during it (design review S6); across the release its flops keep their reset values unless a TAP start is updated, or a stale status toggle arrives, in that tck cycle, and such a start is then taken or lost as one issued during the reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous as the standard allows: the TAP stays in Test-Logic-Reset while trst_n is low and TMS is held high as it rises, so no TAP flop changes at the release"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan data enters the tiles' chains only in shift, where scan_en is 1 and the ports are timed against clk; in the other modes scan_en is 0 and the chain heads take their functional data"

[[crossing]]
scheme = "static"
from = ["u_tap.scancfg_sram_bypass"]
reason = "SCANCFG is written through the TAP before a test and held through it; the SRAM bypass acts only with test_mode at 1, and clk runs no functional traffic while it changes"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
# Generated by flow/bump_sources.py from build/ldr_top/bumps.tsv
# Each rail has a bump every 50 um on its M9 straps, fed at five points across a 16 um pad.
sources.VDD = [["M9", 1038.040, 17.000], ["M9", 1038.040, 21.000], ["M9", 1038.040, 25.000], ["M9", 1038.040, 29.000], ["M9", 1038.040, 33.000], ["M9", 1038.040, 67.000], ["M9", 1038.040, 71.000], ["M9", 1038.040, 75.000], ["M9", 1038.040, 79.000], ["M9", 1038.040, 83.000], ["M9", 1038.040, 117.000], ["M9", 1038.040, 121.000], ["M9", 1038.040, 125.000], ["M9", 1038.040, 129.000], ["M9", 1038.040, 133.000], ["M9", 1038.040, 167.000], ["M9", 1038.040, 171.000], ["M9", 1038.040, 175.000], ["M9", 1038.040, 179.000], ["M9", 1038.040, 183.000], ["M9", 988.040, 17.000], ["M9", 988.040, 21.000], ["M9", 988.040, 25.000], ["M9", 988.040, 29.000], ["M9", 988.040, 33.000], ["M9", 988.040, 67.000], ["M9", 988.040, 71.000], ["M9", 988.040, 75.000], ["M9", 988.040, 79.000], ["M9", 988.040, 83.000], ["M9", 988.040, 117.000], ["M9", 988.040, 121.000], ["M9", 988.040, 125.000], ["M9", 988.040, 129.000], ["M9", 988.040, 133.000], ["M9", 988.040, 167.000], ["M9", 988.040, 171.000], ["M9", 988.040, 175.000], ["M9", 988.040, 179.000], ["M9", 988.040, 183.000], ["M9", 938.040, 17.000], ["M9", 938.040, 21.000], ["M9", 938.040, 25.000], ["M9", 938.040, 29.000], ["M9", 938.040, 33.000], ["M9", 938.040, 67.000], ["M9", 938.040, 71.000], ["M9", 938.040, 75.000], ["M9", 938.040, 79.000], ["M9", 938.040, 83.000], ["M9", 938.040, 117.000], ["M9", 938.040, 121.000], ["M9", 938.040, 125.000], ["M9", 938.040, 129.000], ["M9", 938.040, 133.000], ["M9", 938.040, 167.000], ["M9", 938.040, 171.000], ["M9", 938.040, 175.000], ["M9", 938.040, 179.000], ["M9", 938.040, 183.000], ["M9", 888.040, 17.000], ["M9", 888.040, 21.000], ["M9", 888.040, 25.000], ["M9", 888.040, 29.000], ["M9", 888.040, 33.000], ["M9", 888.040, 67.000], ["M9", 888.040, 71.000], ["M9", 888.040, 75.000], ["M9", 888.040, 79.000], ["M9", 888.040, 83.000], ["M9", 888.040, 117.000], ["M9", 888.040, 121.000], ["M9", 888.040, 125.000], ["M9", 888.040, 129.000], ["M9", 888.040, 133.000], ["M9", 888.040, 167.000], ["M9", 888.040, 171.000], ["M9", 888.040, 175.000], ["M9", 888.040, 179.000], ["M9", 888.040, 183.000], ["M9", 838.040, 17.000], ["M9", 838.040, 21.000], ["M9", 838.040, 25.000], ["M9", 838.040, 29.000], ["M9", 838.040, 33.000], ["M9", 838.040, 67.000], ["M9", 838.040, 71.000], ["M9", 838.040, 75.000], ["M9", 838.040, 79.000], ["M9", 838.040, 83.000], ["M9", 838.040, 117.000], ["M9", 838.040, 121.000], ["M9", 838.040, 125.000], ["M9", 838.040, 129.000], ["M9", 838.040, 133.000], ["M9", 838.040, 167.000], ["M9", 838.040, 171.000], ["M9", 838.040, 175.000], ["M9", 838.040, 179.000], ["M9", 838.040, 183.000], ["M9", 788.040, 17.000], ["M9", 788.040, 21.000], ["M9", 788.040, 25.000], ["M9", 788.040, 29.000], ["M9", 788.040, 33.000], ["M9", 788.040, 67.000], ["M9", 788.040, 71.000], ["M9", 788.040, 75.000], ["M9", 788.040, 79.000], ["M9", 788.040, 83.000], ["M9", 788.040, 117.000], ["M9", 788.040, 121.000], ["M9", 788.040, 125.000], ["M9", 788.040, 129.000], ["M9", 788.040, 133.000], ["M9", 788.040, 167.000], ["M9", 788.040, 171.000], ["M9", 788.040, 175.000], ["M9", 788.040, 179.000], ["M9", 788.040, 183.000], ["M9", 738.040, 17.000], ["M9", 738.040, 21.000], ["M9", 738.040, 25.000], ["M9", 738.040, 29.000], ["M9", 738.040, 33.000], ["M9", 738.040, 67.000], ["M9", 738.040, 71.000], ["M9", 738.040, 75.000], ["M9", 738.040, 79.000], ["M9", 738.040, 83.000], ["M9", 738.040, 117.000], ["M9", 738.040, 121.000], ["M9", 738.040, 125.000], ["M9", 738.040, 129.000], ["M9", 738.040, 133.000], ["M9", 738.040, 167.000], ["M9", 738.040, 171.000], ["M9", 738.040, 175.000], ["M9", 738.040, 179.000], ["M9", 738.040, 183.000], ["M9", 688.040, 17.000], ["M9", 688.040, 21.000], ["M9", 688.040, 25.000], ["M9", 688.040, 29.000], ["M9", 688.040, 33.000], ["M9", 688.040, 67.000], ["M9", 688.040, 71.000], ["M9", 688.040, 75.000], ["M9", 688.040, 79.000], ["M9", 688.040, 83.000], ["M9", 688.040, 117.000], ["M9", 688.040, 121.000], ["M9", 688.040, 125.000], ["M9", 688.040, 129.000], ["M9", 688.040, 133.000], ["M9", 688.040, 167.000], ["M9", 688.040, 171.000], ["M9", 688.040, 175.000], ["M9", 688.040, 179.000], ["M9", 688.040, 183.000], ["M9", 638.040, 17.000], ["M9", 638.040, 21.000], ["M9", 638.040, 25.000], ["M9", 638.040, 29.000], ["M9", 638.040, 33.000], ["M9", 638.040, 67.000], ["M9", 638.040, 71.000], ["M9", 638.040, 75.000], ["M9", 638.040, 79.000], ["M9", 638.040, 83.000], ["M9", 638.040, 117.000], ["M9", 638.040, 121.000], ["M9", 638.040, 125.000], ["M9", 638.040, 129.000], ["M9", 638.040, 133.000], ["M9", 638.040, 167.000], ["M9", 638.040, 171.000], ["M9", 638.040, 175.000], ["M9", 638.040, 179.000], ["M9", 638.040, 183.000], ["M9", 588.040, 17.000], ["M9", 588.040, 21.000], ["M9", 588.040, 25.000], ["M9", 588.040, 29.000], ["M9", 588.040, 33.000], ["M9", 588.040, 67.000], ["M9", 588.040, 71.000], ["M9", 588.040, 75.000], ["M9", 588.040, 79.000], ["M9", 588.040, 83.000], ["M9", 588.040, 117.000], ["M9", 588.040, 121.000], ["M9", 588.040, 125.000], ["M9", 588.040, 129.000], ["M9", 588.040, 133.000], ["M9", 588.040, 167.000], ["M9", 588.040, 171.000], ["M9", 588.040, 175.000], ["M9", 588.040, 179.000], ["M9", 588.040, 183.000], ["M9", 538.040, 17.000], ["M9", 538.040, 21.000], ["M9", 538.040, 25.000], ["M9", 538.040, 29.000], ["M9", 538.040, 33.000], ["M9", 538.040, 67.000], ["M9", 538.040, 71.000], ["M9", 538.040, 75.000], ["M9", 538.040, 79.000], ["M9", 538.040, 83.000], ["M9", 538.040, 117.000], ["M9", 538.040, 121.000], ["M9", 538.040, 125.000], ["M9", 538.040, 129.000], ["M9", 538.040, 133.000], ["M9", 538.040, 167.000], ["M9", 538.040, 171.000], ["M9", 538.040, 175.000], ["M9", 538.040, 179.000], ["M9", 538.040, 183.000], ["M9", 488.040, 17.000], ["M9", 488.040, 21.000], ["M9", 488.040, 25.000], ["M9", 488.040, 29.000], ["M9", 488.040, 33.000], ["M9", 488.040, 67.000], ["M9", 488.040, 71.000], ["M9", 488.040, 75.000], ["M9", 488.040, 79.000], ["M9", 488.040, 83.000], ["M9", 488.040, 117.000], ["M9", 488.040, 121.000], ["M9", 488.040, 125.000], ["M9", 488.040, 129.000], ["M9", 488.040, 133.000], ["M9", 488.040, 167.000], ["M9", 488.040, 171.000], ["M9", 488.040, 175.000], ["M9", 488.040, 179.000], ["M9", 488.040, 183.000], ["M9", 438.040, 17.000], ["M9", 438.040, 21.000], ["M9", 438.040, 25.000], ["M9", 438.040, 29.000], ["M9", 438.040, 33.000], ["M9", 438.040, 67.000], ["M9", 438.040, 71.000], ["M9", 438.040, 75.000], ["M9", 438.040, 79.000], ["M9", 438.040, 83.000], ["M9", 438.040, 117.000], ["M9", 438.040, 121.000], ["M9", 438.040, 125.000], ["M9", 438.040, 129.000], ["M9", 438.040, 133.000], ["M9", 438.040, 167.000], ["M9", 438.040, 171.000], ["M9", 438.040, 175.000], ["M9", 438.040, 179.000], ["M9", 438.040, 183.000], ["M9", 388.040, 17.000], ["M9", 388.040, 21.000], ["M9", 388.040, 25.000], ["M9", 388.040, 29.000], ["M9", 388.040, 33.000], ["M9", 388.040, 67.000], ["M9", 388.040, 71.000], ["M9", 388.040, 75.000], ["M9", 388.040, 79.000], ["M9", 388.040, 83.000], ["M9", 388.040, 117.000], ["M9", 388.040, 121.000], ["M9", 388.040, 125.000], ["M9", 388.040, 129.000], ["M9", 388.040, 133.000], ["M9", 388.040, 167.000], ["M9", 388.040, 171.000], ["M9", 388.040, 175.000], ["M9", 388.040, 179.000], ["M9", 388.040, 183.000], ["M9", 338.040, 17.000], ["M9", 338.040, 21.000], ["M9", 338.040, 25.000], ["M9", 338.040, 29.000], ["M9", 338.040, 33.000], ["M9", 338.040, 67.000], ["M9", 338.040, 71.000], ["M9", 338.040, 75.000], ["M9", 338.040, 79.000], ["M9", 338.040, 83.000], ["M9", 338.040, 117.000], ["M9", 338.040, 121.000], ["M9", 338.040, 125.000], ["M9", 338.040, 129.000], ["M9", 338.040, 133.000], ["M9", 338.040, 167.000], ["M9", 338.040, 171.000], ["M9", 338.040, 175.000], ["M9", 338.040, 179.000], ["M9", 338.040, 183.000], ["M9", 288.040, 17.000], ["M9", 288.040, 21.000], ["M9", 288.040, 25.000], ["M9", 288.040, 29.000], ["M9", 288.040, 33.000], ["M9", 288.040, 67.000], ["M9", 288.040, 71.000], ["M9", 288.040, 75.000], ["M9", 288.040, 79.000], ["M9", 288.040, 83.000], ["M9", 288.040, 117.000], ["M9", 288.040, 121.000], ["M9", 288.040, 125.000], ["M9", 288.040, 129.000], ["M9", 288.040, 133.000], ["M9", 288.040, 167.000], ["M9", 288.040, 171.000], ["M9", 288.040, 175.000], ["M9", 288.040, 179.000], ["M9", 288.040, 183.000], ["M9", 238.040, 17.000], ["M9", 238.040, 21.000], ["M9", 238.040, 25.000], ["M9", 238.040, 29.000], ["M9", 238.040, 33.000], ["M9", 238.040, 67.000], ["M9", 238.040, 71.000], ["M9", 238.040, 75.000], ["M9", 238.040, 79.000], ["M9", 238.040, 83.000], ["M9", 238.040, 117.000], ["M9", 238.040, 121.000], ["M9", 238.040, 125.000], ["M9", 238.040, 129.000], ["M9", 238.040, 133.000], ["M9", 238.040, 167.000], ["M9", 238.040, 171.000], ["M9", 238.040, 175.000], ["M9", 238.040, 179.000], ["M9", 238.040, 183.000], ["M9", 188.040, 17.000], ["M9", 188.040, 21.000], ["M9", 188.040, 25.000], ["M9", 188.040, 29.000], ["M9", 188.040, 33.000], ["M9", 188.040, 67.000], ["M9", 188.040, 71.000], ["M9", 188.040, 75.000], ["M9", 188.040, 79.000], ["M9", 188.040, 83.000], ["M9", 188.040, 117.000], ["M9", 188.040, 121.000], ["M9", 188.040, 125.000], ["M9", 188.040, 129.000], ["M9", 188.040, 133.000], ["M9", 188.040, 167.000], ["M9", 188.040, 171.000], ["M9", 188.040, 175.000], ["M9", 188.040, 179.000], ["M9", 188.040, 183.000], ["M9", 138.040, 17.000], ["M9", 138.040, 21.000], ["M9", 138.040, 25.000], ["M9", 138.040, 29.000], ["M9", 138.040, 33.000], ["M9", 138.040, 67.000], ["M9", 138.040, 71.000], ["M9", 138.040, 75.000], ["M9", 138.040, 79.000], ["M9", 138.040, 83.000], ["M9", 138.040, 117.000], ["M9", 138.040, 121.000], ["M9", 138.040, 125.000], ["M9", 138.040, 129.000], ["M9", 138.040, 133.000], ["M9", 138.040, 167.000], ["M9", 138.040, 171.000], ["M9", 138.040, 175.000], ["M9", 138.040, 179.000], ["M9", 138.040, 183.000], ["M9", 88.040, 17.000], ["M9", 88.040, 21.000], ["M9", 88.040, 25.000], ["M9", 88.040, 29.000], ["M9", 88.040, 33.000], ["M9", 88.040, 67.000], ["M9", 88.040, 71.000], ["M9", 88.040, 75.000], ["M9", 88.040, 79.000], ["M9", 88.040, 83.000], ["M9", 88.040, 117.000], ["M9", 88.040, 121.000], ["M9", 88.040, 125.000], ["M9", 88.040, 129.000], ["M9", 88.040, 133.000], ["M9", 88.040, 167.000], ["M9", 88.040, 171.000], ["M9", 88.040, 175.000], ["M9", 88.040, 179.000], ["M9", 88.040, 183.000], ["M9", 38.040, 17.000], ["M9", 38.040, 21.000], ["M9", 38.040, 25.000], ["M9", 38.040, 29.000], ["M9", 38.040, 33.000], ["M9", 38.040, 67.000], ["M9", 38.040, 71.000], ["M9", 38.040, 75.000], ["M9", 38.040, 79.000], ["M9", 38.040, 83.000], ["M9", 38.040, 117.000], ["M9", 38.040, 121.000], ["M9", 38.040, 125.000], ["M9", 38.040, 129.000], ["M9", 38.040, 133.000], ["M9", 38.040, 167.000], ["M9", 38.040, 171.000], ["M9", 38.040, 175.000], ["M9", 38.040, 179.000], ["M9", 38.040, 183.000]]
sources.VSS = [["M9", 1013.040, 42.000], ["M9", 1013.040, 46.000], ["M9", 1013.040, 50.000], ["M9", 1013.040, 54.000], ["M9", 1013.040, 58.000], ["M9", 1013.040, 92.000], ["M9", 1013.040, 96.000], ["M9", 1013.040, 100.000], ["M9", 1013.040, 104.000], ["M9", 1013.040, 108.000], ["M9", 1013.040, 142.000], ["M9", 1013.040, 146.000], ["M9", 1013.040, 150.000], ["M9", 1013.040, 154.000], ["M9", 1013.040, 158.000], ["M9", 1013.040, 192.000], ["M9", 1013.040, 196.000], ["M9", 1013.040, 200.000], ["M9", 1013.040, 204.000], ["M9", 1013.040, 208.000], ["M9", 963.040, 42.000], ["M9", 963.040, 46.000], ["M9", 963.040, 50.000], ["M9", 963.040, 54.000], ["M9", 963.040, 58.000], ["M9", 963.040, 92.000], ["M9", 963.040, 96.000], ["M9", 963.040, 100.000], ["M9", 963.040, 104.000], ["M9", 963.040, 108.000], ["M9", 963.040, 142.000], ["M9", 963.040, 146.000], ["M9", 963.040, 150.000], ["M9", 963.040, 154.000], ["M9", 963.040, 158.000], ["M9", 963.040, 192.000], ["M9", 963.040, 196.000], ["M9", 963.040, 200.000], ["M9", 963.040, 204.000], ["M9", 963.040, 208.000], ["M9", 913.040, 42.000], ["M9", 913.040, 46.000], ["M9", 913.040, 50.000], ["M9", 913.040, 54.000], ["M9", 913.040, 58.000], ["M9", 913.040, 92.000], ["M9", 913.040, 96.000], ["M9", 913.040, 100.000], ["M9", 913.040, 104.000], ["M9", 913.040, 108.000], ["M9", 913.040, 142.000], ["M9", 913.040, 146.000], ["M9", 913.040, 150.000], ["M9", 913.040, 154.000], ["M9", 913.040, 158.000], ["M9", 913.040, 192.000], ["M9", 913.040, 196.000], ["M9", 913.040, 200.000], ["M9", 913.040, 204.000], ["M9", 913.040, 208.000], ["M9", 863.040, 42.000], ["M9", 863.040, 46.000], ["M9", 863.040, 50.000], ["M9", 863.040, 54.000], ["M9", 863.040, 58.000], ["M9", 863.040, 92.000], ["M9", 863.040, 96.000], ["M9", 863.040, 100.000], ["M9", 863.040, 104.000], ["M9", 863.040, 108.000], ["M9", 863.040, 142.000], ["M9", 863.040, 146.000], ["M9", 863.040, 150.000], ["M9", 863.040, 154.000], ["M9", 863.040, 158.000], ["M9", 863.040, 192.000], ["M9", 863.040, 196.000], ["M9", 863.040, 200.000], ["M9", 863.040, 204.000], ["M9", 863.040, 208.000], ["M9", 813.040, 42.000], ["M9", 813.040, 46.000], ["M9", 813.040, 50.000], ["M9", 813.040, 54.000], ["M9", 813.040, 58.000], ["M9", 813.040, 92.000], ["M9", 813.040, 96.000], ["M9", 813.040, 100.000], ["M9", 813.040, 104.000], ["M9", 813.040, 108.000], ["M9", 813.040, 142.000], ["M9", 813.040, 146.000], ["M9", 813.040, 150.000], ["M9", 813.040, 154.000], ["M9", 813.040, 158.000], ["M9", 813.040, 192.000], ["M9", 813.040, 196.000], ["M9", 813.040, 200.000], ["M9", 813.040, 204.000], ["M9", 813.040, 208.000], ["M9", 763.040, 42.000], ["M9", 763.040, 46.000], ["M9", 763.040, 50.000], ["M9", 763.040, 54.000], ["M9", 763.040, 58.000], ["M9", 763.040, 92.000], ["M9", 763.040, 96.000], ["M9", 763.040, 100.000], ["M9", 763.040, 104.000], ["M9", 763.040, 108.000], ["M9", 763.040, 142.000], ["M9", 763.040, 146.000], ["M9", 763.040, 150.000], ["M9", 763.040, 154.000], ["M9", 763.040, 158.000], ["M9", 763.040, 192.000], ["M9", 763.040, 196.000], ["M9", 763.040, 200.000], ["M9", 763.040, 204.000], ["M9", 763.040, 208.000], ["M9", 713.040, 42.000], ["M9", 713.040, 46.000], ["M9", 713.040, 50.000], ["M9", 713.040, 54.000], ["M9", 713.040, 58.000], ["M9", 713.040, 92.000], ["M9", 713.040, 96.000], ["M9", 713.040, 100.000], ["M9", 713.040, 104.000], ["M9", 713.040, 108.000], ["M9", 713.040, 142.000], ["M9", 713.040, 146.000], ["M9", 713.040, 150.000], ["M9", 713.040, 154.000], ["M9", 713.040, 158.000], ["M9", 713.040, 192.000], ["M9", 713.040, 196.000], ["M9", 713.040, 200.000], ["M9", 713.040, 204.000], ["M9", 713.040, 208.000], ["M9", 663.040, 42.000], ["M9", 663.040, 46.000], ["M9", 663.040, 50.000], ["M9", 663.040, 54.000], ["M9", 663.040, 58.000], ["M9", 663.040, 92.000], ["M9", 663.040, 96.000], ["M9", 663.040, 100.000], ["M9", 663.040, 104.000], ["M9", 663.040, 108.000], ["M9", 663.040, 142.000], ["M9", 663.040, 146.000], ["M9", 663.040, 150.000], ["M9", 663.040, 154.000], ["M9", 663.040, 158.000], ["M9", 663.040, 192.000], ["M9", 663.040, 196.000], ["M9", 663.040, 200.000], ["M9", 663.040, 204.000], ["M9", 663.040, 208.000], ["M9", 613.040, 42.000], ["M9", 613.040, 46.000], ["M9", 613.040, 50.000], ["M9", 613.040, 54.000], ["M9", 613.040, 58.000], ["M9", 613.040, 92.000], ["M9", 613.040, 96.000], ["M9", 613.040, 100.000], ["M9", 613.040, 104.000], ["M9", 613.040, 108.000], ["M9", 613.040, 142.000], ["M9", 613.040, 146.000], ["M9", 613.040, 150.000], ["M9", 613.040, 154.000], ["M9", 613.040, 158.000], ["M9", 613.040, 192.000], ["M9", 613.040, 196.000], ["M9", 613.040, 200.000], ["M9", 613.040, 204.000], ["M9", 613.040, 208.000], ["M9", 563.040, 42.000], ["M9", 563.040, 46.000], ["M9", 563.040, 50.000], ["M9", 563.040, 54.000], ["M9", 563.040, 58.000], ["M9", 563.040, 92.000], ["M9", 563.040, 96.000], ["M9", 563.040, 100.000], ["M9", 563.040, 104.000], ["M9", 563.040, 108.000], ["M9", 563.040, 142.000], ["M9", 563.040, 146.000], ["M9", 563.040, 150.000], ["M9", 563.040, 154.000], ["M9", 563.040, 158.000], ["M9", 563.040, 192.000], ["M9", 563.040, 196.000], ["M9", 563.040, 200.000], ["M9", 563.040, 204.000], ["M9", 563.040, 208.000], ["M9", 513.040, 42.000], ["M9", 513.040, 46.000], ["M9", 513.040, 50.000], ["M9", 513.040, 54.000], ["M9", 513.040, 58.000], ["M9", 513.040, 92.000], ["M9", 513.040, 96.000], ["M9", 513.040, 100.000], ["M9", 513.040, 104.000], ["M9", 513.040, 108.000], ["M9", 513.040, 142.000], ["M9", 513.040, 146.000], ["M9", 513.040, 150.000], ["M9", 513.040, 154.000], ["M9", 513.040, 158.000], ["M9", 513.040, 192.000], ["M9", 513.040, 196.000], ["M9", 513.040, 200.000], ["M9", 513.040, 204.000], ["M9", 513.040, 208.000], ["M9", 463.040, 42.000], ["M9", 463.040, 46.000], ["M9", 463.040, 50.000], ["M9", 463.040, 54.000], ["M9", 463.040, 58.000], ["M9", 463.040, 92.000], ["M9", 463.040, 96.000], ["M9", 463.040, 100.000], ["M9", 463.040, 104.000], ["M9", 463.040, 108.000], ["M9", 463.040, 142.000], ["M9", 463.040, 146.000], ["M9", 463.040, 150.000], ["M9", 463.040, 154.000], ["M9", 463.040, 158.000], ["M9", 463.040, 192.000], ["M9", 463.040, 196.000], ["M9", 463.040, 200.000], ["M9", 463.040, 204.000], ["M9", 463.040, 208.000], ["M9", 413.040, 42.000], ["M9", 413.040, 46.000], ["M9", 413.040, 50.000], ["M9", 413.040, 54.000], ["M9", 413.040, 58.000], ["M9", 413.040, 92.000], ["M9", 413.040, 96.000], ["M9", 413.040, 100.000], ["M9", 413.040, 104.000], ["M9", 413.040, 108.000], ["M9", 413.040, 142.000], ["M9", 413.040, 146.000], ["M9", 413.040, 150.000], ["M9", 413.040, 154.000], ["M9", 413.040, 158.000], ["M9", 413.040, 192.000], ["M9", 413.040, 196.000], ["M9", 413.040, 200.000], ["M9", 413.040, 204.000], ["M9", 413.040, 208.000], ["M9", 363.040, 42.000], ["M9", 363.040, 46.000], ["M9", 363.040, 50.000], ["M9", 363.040, 54.000], ["M9", 363.040, 58.000], ["M9", 363.040, 92.000], ["M9", 363.040, 96.000], ["M9", 363.040, 100.000], ["M9", 363.040, 104.000], ["M9", 363.040, 108.000], ["M9", 363.040, 142.000], ["M9", 363.040, 146.000], ["M9", 363.040, 150.000], ["M9", 363.040, 154.000], ["M9", 363.040, 158.000], ["M9", 363.040, 192.000], ["M9", 363.040, 196.000], ["M9", 363.040, 200.000], ["M9", 363.040, 204.000], ["M9", 363.040, 208.000], ["M9", 313.040, 42.000], ["M9", 313.040, 46.000], ["M9", 313.040, 50.000], ["M9", 313.040, 54.000], ["M9", 313.040, 58.000], ["M9", 313.040, 92.000], ["M9", 313.040, 96.000], ["M9", 313.040, 100.000], ["M9", 313.040, 104.000], ["M9", 313.040, 108.000], ["M9", 313.040, 142.000], ["M9", 313.040, 146.000], ["M9", 313.040, 150.000], ["M9", 313.040, 154.000], ["M9", 313.040, 158.000], ["M9", 313.040, 192.000], ["M9", 313.040, 196.000], ["M9", 313.040, 200.000], ["M9", 313.040, 204.000], ["M9", 313.040, 208.000], ["M9", 263.040, 42.000], ["M9", 263.040, 46.000], ["M9", 263.040, 50.000], ["M9", 263.040, 54.000], ["M9", 263.040, 58.000], ["M9", 263.040, 92.000], ["M9", 263.040, 96.000], ["M9", 263.040, 100.000], ["M9", 263.040, 104.000], ["M9", 263.040, 108.000], ["M9", 263.040, 142.000], ["M9", 263.040, 146.000], ["M9", 263.040, 150.000], ["M9", 263.040, 154.000], ["M9", 263.040, 158.000], ["M9", 263.040, 192.000], ["M9", 263.040, 196.000], ["M9", 263.040, 200.000], ["M9", 263.040, 204.000], ["M9", 263.040, 208.000], ["M9", 213.040, 42.000], ["M9", 213.040, 46.000], ["M9", 213.040, 50.000], ["M9", 213.040, 54.000], ["M9", 213.040, 58.000], ["M9", 213.040, 92.000], ["M9", 213.040, 96.000], ["M9", 213.040, 100.000], ["M9", 213.040, 104.000], ["M9", 213.040, 108.000], ["M9", 213.040, 142.000], ["M9", 213.040, 146.000], ["M9", 213.040, 150.000], ["M9", 213.040, 154.000], ["M9", 213.040, 158.000], ["M9", 213.040, 192.000], ["M9", 213.040, 196.000], ["M9", 213.040, 200.000], ["M9", 213.040, 204.000], ["M9", 213.040, 208.000], ["M9", 163.040, 42.000], ["M9", 163.040, 46.000], ["M9", 163.040, 50.000], ["M9", 163.040, 54.000], ["M9", 163.040, 58.000], ["M9", 163.040, 92.000], ["M9", 163.040, 96.000], ["M9", 163.040, 100.000], ["M9", 163.040, 104.000], ["M9", 163.040, 108.000], ["M9", 163.040, 142.000], ["M9", 163.040, 146.000], ["M9", 163.040, 150.000], ["M9", 163.040, 154.000], ["M9", 163.040, 158.000], ["M9", 163.040, 192.000], ["M9", 163.040, 196.000], ["M9", 163.040, 200.000], ["M9", 163.040, 204.000], ["M9", 163.040, 208.000], ["M9", 113.040, 42.000], ["M9", 113.040, 46.000], ["M9", 113.040, 50.000], ["M9", 113.040, 54.000], ["M9", 113.040, 58.000], ["M9", 113.040, 92.000], ["M9", 113.040, 96.000], ["M9", 113.040, 100.000], ["M9", 113.040, 104.000], ["M9", 113.040, 108.000], ["M9", 113.040, 142.000], ["M9", 113.040, 146.000], ["M9", 113.040, 150.000], ["M9", 113.040, 154.000], ["M9", 113.040, 158.000], ["M9", 113.040, 192.000], ["M9", 113.040, 196.000], ["M9", 113.040, 200.000], ["M9", 113.040, 204.000], ["M9", 113.040, 208.000], ["M9", 63.040, 42.000], ["M9", 63.040, 46.000], ["M9", 63.040, 50.000], ["M9", 63.040, 54.000], ["M9", 63.040, 58.000], ["M9", 63.040, 92.000], ["M9", 63.040, 96.000], ["M9", 63.040, 100.000], ["M9", 63.040, 104.000], ["M9", 63.040, 108.000], ["M9", 63.040, 142.000], ["M9", 63.040, 146.000], ["M9", 63.040, 150.000], ["M9", 63.040, 154.000], ["M9", 63.040, 158.000], ["M9", 63.040, 192.000], ["M9", 63.040, 196.000], ["M9", 63.040, 200.000], ["M9", 63.040, 204.000], ["M9", 63.040, 208.000], ["M9", 13.040, 42.000], ["M9", 13.040, 46.000], ["M9", 13.040, 50.000], ["M9", 13.040, 54.000], ["M9", 13.040, 58.000], ["M9", 13.040, 92.000], ["M9", 13.040, 96.000], ["M9", 13.040, 100.000], ["M9", 13.040, 104.000], ["M9", 13.040, 108.000], ["M9", 13.040, 142.000], ["M9", 13.040, 146.000], ["M9", 13.040, 150.000], ["M9", 13.040, 154.000], ["M9", 13.040, 158.000], ["M9", 13.040, 192.000], ["M9", 13.040, 196.000], ["M9", 13.040, 200.000], ["M9", 13.040, 204.000], ["M9", 13.040, 208.000]]
