# Margay-RXA top sign-off, revision N2

# The bumps are the supply feed points of the IR analysis at N1's alignment, under N0's outline, which N2 keeps.
# N0's limits add the outline goals.
include = ["signoff/margay_rxa_n0.limits.toml", "signoff/margay_rxa_n1.bumps.toml"]
design = "designs/margay_rxa_n2.json"

# Where the layouts and the quad's views stand. The build folders can be moved with -D quad=FOLDER -D top=FOLDER,
# and -D quad_views=FOLDER takes the quad's views from another stage. The quad's whole run stands in quad_report.
[vars]
quad = "build/n2/rxa_quad"
macro_lib = "build/macro/fakeregfile_64x64.lib"
quad_views = "build/n2/rxa_quad/views"
quad_report = "build/signoff/rxa_quad_n2"
top = "build/n2/margay_rxa"

# The top's netlist is N1's, synthesized from the same RTL
[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# N2 changes only the quads, whose pins and outline stay N1's, so the top's layout, netlist and wires are N1's final
# files as make copies them. The sign-off takes no frozen table whose start is the final layout itself, and the
# release hashes of N1 and N2 show the top's files equal.

# The runs of SKIP_CFG and of the two mends. The design description holds the
# locked bench's twelve runs, the most that it takes, so the patched bench's
# own runs stand here, where the coverage and mutant checks count them too.
[[extra_bench]]
top = "margay_rxa_tb"
files = ["build/n2/source/model/rxa_model.sv", "build/n2/source/tb/rxa_tb_env.sv", "build/n2/source/tb/rxa_tb_if.sv",
         "build/n2/source/tb/rxa_tb_watch_if.sv", "build/n2/source/tb/rxa_tb_checker.sv", "build/n2/source/tb/margay_rxa_tb.sv"]
plusargs = ["+test=skip_low", "+test=skip_high", "+test=skip_range", "+test=skip_stream", "+test=skip_parked", "+test=skip_resets",
            "+test=skip_lanes", "+test=short_reset", "+test=ts_data", "+test=ts_boundary",
            "+test=ts_vote"]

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
