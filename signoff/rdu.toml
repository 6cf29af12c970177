include = "signoff/rdu.limits.toml"
design = "design.json"

# The ECO stage extracts the routed database before the finish stage with
# -D layout=build/flow/results/asap7/rdu_top/base/5_3_fillcell.
[vars]
layout = "build/flow/results/asap7/rdu_top/base/6_final"

[files]
synth = "build/flow/results/asap7/rdu_top/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.clear_request"]
reason = "channel enables and the clear request, levels from the register port into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["clear_acknowledge", "gen_channel[*].u_channel.busy", "gen_channel[*].u_channel.invalid", "gen_channel[*].u_channel.overflow"]
reason = "clear acknowledge, busy and the sticky flags, levels from the core into two-flop synchronizers on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_invalid", "u_regs.clear_overflow"]
reason = "clear masks, held while the clear request is high, applied by the core once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core reset pin, asserted at any time, synchronized on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage"]
modes = ["func"]
reason = "register-port reset pin, asserted at any time, synchronized on reg_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops come from synthesis with SE and SI tied off; the flow joins SE to scan_en and stitches the chains after placement"

# RESERVED REGISTER BITS
[[allow]]
what = "constant_output"
names = [
  "reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]",
  "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
  "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]",
  "reg_rdata[31]"
]
reason = "bits that read 0 at every address: above N-1 in the status registers, and 0 in the identifier field 0x5244 of the ID word (doc/interface.rst, Register port); the version field, bits 15:8, comes from tie cells of its own that a metal change can move, so none of its bits is a constant output"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "no register has a writable bit above N-1 (bit 2 with three channels), so these write bits are ignored (doc/interface.rst, Register port)"

# FAULTS
[[fault]]
patch = "tests/faults/queue_forwarding.patch"
fails = "bench"

# tests/faults/gate_clear_ingress.patch (the gate's clear without its ingress-empty
# term) is not an entry: it changes no behaviour. The schedule's idle term is never
# true while a product waits at the ingress head, and an ingress without a head
# entry is empty (tests/formal/idle_head.sby and ingress_head.sby, proved by PDR
# and k-induction; runs/012_survivors_and_faults.rst), so no check can catch it.
# The hazard itself is planted as gate_clear_head below, which removes both guards.
[[fault]]
patch = "tests/faults/gate_clear_head.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/row_index_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_in_flight.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/single_ingress.patch"
fails = "bench"
