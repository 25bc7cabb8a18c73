# Margay-RXA top sign-off, stepping C1

# The bumps are the supply feed points of the IR analysis. C0's limits add the power goal.
include = ["signoff/margay_rxa_c0.limits.toml", "signoff/margay_rxa.bumps.toml"]
design = "designs/margay_rxa_c1.json"

# Where the quad's layout and views stand. The build folders can be moved with -D quad=FOLDER -D top=FOLDER, and
# -D quad_views=FOLDER takes the quad's views from another stage. The quad's whole run stands in quad_report.
[vars]
a0 = "build/margay_rxa"
quad = "build/c1/rxa_quad"
macro_lib = "build/macro/fakeregfile_64x64.lib"
quad_views = "build/c1/rxa_quad/views"
quad_report = "build/signoff/rxa_quad_c1"
top = "build/c1/margay_rxa"

# The top's netlist is C0's, synthesized from the same RTL
[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# C1 changes only the quads, whose pins and outline stay C0's, so the top's layout, netlist and wires are C0's final
# files as make copies them, and the release hashes show them equal. The chip sees C1 as it sees A0.
[frozen]
start = "$a0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "C1 takes A0's place in the strip, so its ports, pins, their order and its outline stay as A0's"

# The runs of the two mends. The design description holds the locked bench's twelve runs, the most that it
# takes, so the patched bench's own runs stand here, where the coverage and mutant checks count them too.
[[extra_bench]]
top = "margay_rxa_tb"
files = ["build/c1/source/model/rxa_model.sv", "build/c1/source/tb/rxa_tb_env.sv", "build/c1/source/tb/rxa_tb_if.sv",
         "build/c1/source/tb/rxa_tb_watch_if.sv", "build/c1/source/tb/rxa_tb_checker.sv", "build/c1/source/tb/margay_rxa_tb.sv"]
plusargs = ["+test=short_reset", "+test=ts_data", "+test=ts_boundary", "+test=ts_vote"]

[[mode]]
name = "func"
sdc = ["constraints/margay_rxa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margay_rxa.shift.sdc"]

# The kit ships a model with other ports, so the project's own stands in. The timing view is the kit's without
# its placeholder power tables (make builds it), because the specification fixes the power of each macro, which
# the limits add to the view's own.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$macro_lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# The hardened quad, simulated as its RTL and timed by the views of its routed layout
[[macro]]
name = "rxa_quad"
lef = "$quad_views/rxa_quad.lef"
gds = "$quad/final.gds"
lib = { slow = "$quad_views/rxa_quad_SS.lib", typical = "$quad_views/rxa_quad_TT.lib", fast = "$quad_views/rxa_quad_FF.lib" }
report = "$quad_report/report.json"

# Port budgets in scan shift and at the scan ports
# The functional budgets hold while shifting too, so that no port is left open. The tester gets a fifth of the
# shift period at the scan ports. In functional mode the chains carry nothing, and the scan ports get 100 ps so
# that the wire along the strip fits the quads' own scan budgets.
[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["flit_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["st_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The tester drives rst_n in step with the scan clocks while scan_mode is high
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

# Crossings
# The receive clocks reach only the quads, whose own sign-off covers their crossings. The t2q_ and q2t_
# signals are synchronous to core_clk on both sides and are no crossings.

# Each quad releases rst_n through synchronizers of its own, which the quad's own crossing check judges. The top's
# check does not look inside the quads, so no entry names their rst_n pins.

# rst_n is asserted at once and released through the synchronizer of each domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset, released by rxa_reset_sync in each domain"

# In scan shift, scan_mode drives every functional reset from rst_n, which the tester moves in step with the scan
# clocks, so the shift constraints give it an input delay and it is no crossing there.

# Scan flops, chains and ports are stitched after placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"
