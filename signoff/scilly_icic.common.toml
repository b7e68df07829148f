# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# PORTS
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register port answers every transfer with no wait state and OKAY, as the interface note states"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and no register field lies above bit 15"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.config_ack", "u_crossing.config_request", "u_crossing.fetch", "u_crossing.status_ack", "u_crossing.status_request"]
reason = "four-phase request and acknowledge of the configuration and status words, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.config_holding"]
to = ["u_crossing.settings"]
reason = "the configuration word is held in hclk from request to acknowledge, and clk_core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.symbols_holding", "u_crossing.errors_holding"]
to = ["u_regs.hrdata", "u_regs.symbols", "u_regs.error", "u_regs.irq"]
reason = "the status words are held in clk_core from request to acknowledge, and hclk takes them on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync.meta", "u_reset_sync.held"]
reason = "the core reset is asserted asynchronously into the reset synchronizer and released through it"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
reason = "the core reset reaches the three handshake flops (tone_ready, chest_ready, llr_valid) through their asynchronous clear, so that no port accepts or offers a transfer once it falls, and the synchronously reset registers through the synchronizer's clear; the reset is held for at least two clk_core edges after the clock gates open, so each register settles before the synchronized release"
