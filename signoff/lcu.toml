# ------------------------------------------------------------------------------
# lcu.toml : sign-off configuration of the lockstep compare unit
# ------------------------------------------------------------------------------

include = "signoff/lcu.limits.toml"
design  = "design.json"

# The block has about 105,000 placed cells, so every tool gets three times its
# usual time-out
patience = 3

[files]
synth = "build/lcu/1_synth.v"
odb   = "build/lcu/6_final.odb"
gds   = "build/lcu/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcu_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------------------

# The locked budgets name the scan ports in the shift mode only. In func the
# scan enable is held at 0, but the scan flops keep their SI arcs, so the
# chain ends are still timed. They keep the shift mode's rule of 30% of the
# period, here of core_clk.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.353]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.353]

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# The kit ships a typical view only, which every corner reads
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and passes a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.core_req_reg"]
reason = "request toggle of the configuration handshake, into ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_ack_reg", "u_ring.cfg_error_reg"]
reason = "acknowledge toggle of the configuration handshake and the ring-side parity error, into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_holding*"]
reason = "configuration held on ring_clk, taken by the core copy after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.core_holding*"]
reason = "status and recorder values held on core_clk, taken by the ring snapshot after the synchronised request"
