# Margay-RXA quad partition sign-off, revision N1

include = "signoff/rxa_quad_n0.limits.toml"
design = "designs/rxa_quad_n1.json"

# N1 is N0's routed quad with the SKIP_CFG threshold added by ECO stages, held to N0's limits. The folders can be
# moved with -D n0=FOLDER -D quad=FOLDER.
[vars]
n0 = "build/n0/rxa_quad"
quad = "build/n1/rxa_quad"
macro_lib = "build/macro/fakeregfile_64x64.lib"

# The equivalence checks prove the ECO netlist against the patched RTL, resynthesized
[files]
synth = "$quad/synth.v"
def = "$quad/final.def"
gds = "$quad/final.gds"

# The ECO starts from N0's routed quad before fillers and keeps its ports and pins
[frozen]
start = "$n0/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["t2q_skip_threshold*"]
reason = "N1 keeps N0's outline and every N0 pin in its shape, place and order, and the one exception is the new port t2q_skip_threshold, whose six pins stand on the north edge between N0's pins"

# The ECO adds at most 1% of the quad's placed cells and moves none of N0's
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/rxa_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_quad.shift.sdc"]

# The kit ships a model with other ports, so the project's own stands in. The timing view is the kit's without
# its placeholder power tables (make builds it), because the specification fixes the power of each macro, which
# the limits add to the view's own.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$macro_lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Port budgets
#
# Every t2q_ and q2t_ port is registered inside the quad, and the top registers every t2q_ signal before it leaves
# and every q2t_ signal where it arrives. Each such path takes one core cycle from a top register to a quad register
# or back, which is 970 ps after the 30 ps of setup uncertainty, and both levels balance their registers to the mean
# arrival of core_clk. Slow-corner RVT figures with the 5% derate:
#
#   flop clock to output (DFFHQNx1)                       74 ps
#   flop setup                                            30 ps
#   BUFx4 driving 100 um of M4 (19 fF), wire included     about 105 ps per 100 um
#   longest top wire, from a quad pin to the strip centre about 350 um, 370 ps
#   crossbar select, two AO22 levels (q2t_ only)          about 115 ps
#   register skew to the mean, each level                 30 ps
#
# For q2t_, the quad needs clock to output and one buffer to its north pin (about 120 ps) and its skew, 150 ps. The top
# needs the wire, the select, setup and its skew, 545 ps. The top gets 650 ps from the pin (105 ps spare) and the
# quad 320 ps to it (170 ps spare).
#
# For t2q_, the top needs clock to output, the wire and its skew, 475 ps. The quad needs a buffer, setup and its skew,
# 105 ps. The top gets 600 ps to the pin (125 ps spare) and the quad 370 ps from it (265 ps spare).
#
# The earliest arrival comes from a top register beside the pin at the fast corner, so the hold budget is zero both
# ways. The lanes take the top's 350 ps, its port buffer and the stub to the quad, rounded up to 400 ps.
#
# Scan ports run from the test pins at the west end of the top, up to about 500 um from a quad's west edge
# (525 ps). In functional mode the chains carry nothing and the top gives its ports 100 ps, so the top takes
# 650 ps each way and the quad keeps 320 ps for its own wire to the chain ends (about 265 ps from the east end).
# In shift the top gives the tester 2 ns, so the top takes 3 ns.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rx_l*"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["t2q_*"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["q2t_*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings
# The t2q_ and q2t_ ports are synchronous to core_clk and are no crossings.

# rst_n is asserted at once and released through the synchronizer of each domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset, released by rxa_reset_sync in each domain"

# In scan shift, scan_mode drives every functional reset from rst_n, which the tester holds inactive.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode selects rst_n in place of the synchronizers, and the tester holds it high while shifting"

[[crossing]]
scheme = "reset"
from = ["u_reset.soft_reset*"]
reason = "the soft reset clears the receive synchronizer at its asynchronous input, so it acts with rx_clk stopped"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.wgray[*", "u_read.g_lane*.u_read.rgray[*"]
reason = "Gray-coded FIFO pointers, one bit moving at a time"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx.lock*", "u_reset.u_rx_reset.rst_stage2*", "g_lane*.u_fifo.overflow_req*", "g_lane*.u_fifo.overflow_ack*", "u_status.g_lane*.os_req*", "u_status.g_lane*.os_ack*"]
reason = "single-bit levels and handshake toggles: lane lock, the receive reset report, and the overflow and ordered-set requests and acknowledges"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.tag_*", "u_status.g_lane*.os_held*"]
reason = "the tag array is read only at entries that the synchronized write pointer shows written, and the held ordered-set type only on a synchronized request"

[[crossing]]
scheme = "static"
from = ["u_settings.core_bundle*"]
reason = "the receive settings change only while the receive domain is held in reset and are loaded as one bundle as it leaves; the assertion settings_static in rxa_quad_settings holds the copy equal to its source while the domain runs. A rst_n pulse that holds no core_clk edge can release the receive domain before the bundle takes its reset values, a fault of this revision that C1 and N2 mend"

# Scan flops, chains and ports are stitched after placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"
