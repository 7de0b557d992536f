# mpc block in both outlines

design = "design.json"

# aclk is clk divided by two, in phase, from one source
related_clocks = [["clk", "aclk"]]

# modes
[[mode]]
name = "func"
sdc = ["constraints/mpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpc_shift.sdc"]

# SRAM macros: bench model with the same-edge read and write check
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_model.sv"]


# interface bits that the specification fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and shape word is a 32-bit word at a word address, and the write strobes select the bytes"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer on its own clock"

# scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"

# functional ports in shift mode
# Scan shift does not use them, but they keep the functional budgets so
# that every input and output stays constrained in that mode too.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 13.3]

# scan ports in functional mode
# They carry no functional data, but keep their shift budgets so that every
# port stays constrained in that mode too.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro's typical Liberty limits these pins to 0.04 ns of slew, which no kit cell drives at any corner; the SDC holds them to 1.0 ns and the setup and hold tables of these pins are flat in slew"
