# ============================================================================
# crf.toml: sign-off configuration of the crf macro
# ============================================================================

include = "signoff/crf.limits.toml"
design  = "design.json"

# An earlier stage's database can be judged with -D stage=4_cts, for the
# checks that need no routing.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/crf/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/crf/base/$stage.odb"
gds   = "build/flow/results/asap7/crf/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_cfg.acknowledge"]
reason = "four-phase request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_data*", "u_cfg.acknowledge_data*"]
reason = "held stable while the request or acknowledge that qualifies them is high"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make views builds them from the signed database, make publish-views copies
# them here.

[[rebuilt]]
committed = "views/crf.lef"
built     = "build/views/base/crf.lef"

[[rebuilt]]
committed = "views/crf_*.lib"
built     = "build/views/base/crf_*.lib"
