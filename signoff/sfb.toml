include = "signoff/sfb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sfb.v"
def = "build/final/sfb.def"
gds = "build/final/sfb.gds"

# MODES

[[mode]]
name = "mode_a"
sdc = ["constraints/sfb_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/sfb_mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_shift.sdc"]

# MACROS

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

# PORTS

# The specification gives no scan budget: scan ports get 10 ns on scan_clk in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets and test inputs have the same driver and load as the data ports.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM PINS

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM views set a 0.04 ns slew limit on address and mask pins that no cell meets; the SDC's transition limit holds them"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock root, added by the stitch step"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_mux.u_a_sync.stage_q[1]", "u_clocking.u_mux.u_b_sync.stage_q[1]", "u_ingress.rptr_gray_q", "u_ingress.wptr_gray_q", "u_regfile.ack_q", "u_ring_node.clk_sel_q", "u_ring_node.req_q"]
reason = "branch enables into the other branch and into frame timing, Gray FIFO pointers, the 4-phase ring transfer handshake and CLK_SEL, each into a two- or three-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_mux.u_a_sync.stage_q[1]"]
to = ["u_clocking.u_mux.u_b_sync.stage_q"]
gated_by = ["u_frame_timing.mux_sel"]
reason = "the B branch synchroniser takes its select term and the A enable, so the select gates it"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_mux.u_b_sync.stage_q[1]"]
to = ["u_clocking.u_mux.u_a_sync.stage_q"]
gated_by = ["u_frame_timing.mux_sel"]
reason = "the A branch synchroniser takes its select term and the B enable, so the select gates it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clocking.u_ring_reset.stage1_q", "u_clocking.u_ring_reset.stage2_q"]
reason = "ring reset port into its synchroniser"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_clocking.u_pkt_reset.stage1_q", "u_clocking.u_pkt_reset.stage2_q"]
reason = "ingress reset port into its synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_clocking.u_core_reset.stage2_q", "u_clocking.u_pkt_reset.stage2_q"]
reason = "core reset port into its synchronisers in core, samp_a, samp_b and ring_clk; each domain's synchronised reset passes to the other side of the ingress only as a level into a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.xfer_rdata", "u_regfile.xfer_error"]
to = ["u_ring_node.rdata_q", "u_ring_node.error_q"]
reason = "read data held by the register file while its acknowledge is high; the ring node takes it after its acknowledge synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_write", "u_ring_node.xfer_wdata", "u_ring_node.xfer_addr"]
to = ["u_regfile.access_write_q", "u_regfile.access_wdata_q", "u_regfile.access_addr_q"]
reason = "request held by the ring node while its request is high; the register file takes it after its request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
to = ["u_parser.in_data_q", "u_parser.in_first_q", "u_parser.in_last_q"]
reason = "FIFO words, read only while the synchronised write pointer shows them written"
