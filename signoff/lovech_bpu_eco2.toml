# ============================================================================
# lovech_bpu_eco2.toml
# Sign-off configuration of ECO 2 on release 2.1
# ============================================================================

include = "signoff/lovech_bpu.limits.toml"
name = "lovech_bpu-eco2"

# The patched copy of the project and its build, made by make eco2
design = "build/lovech_bpu_eco2/design_eco2.json"

[files]
synth = "build/lovech_bpu_eco2/build/lovech_bpu/synth.v"
def = "build/lovech_bpu_eco2/build/lovech_bpu/final.def"
gds = "build/lovech_bpu_eco2/build/lovech_bpu/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout and the ECO's own targets
# ----------------------------------------------------------------------------

# The fix starts from the final layout of release 2.1 and reconnects spare
# cells of its base layers on the signal metal and via layers alone. The
# layers listed are those that must not change: the supply mesh on M8 and
# M9 and its vias. M1 is left out because each V1 via that the fix adds or
# removes on a spare's pin has an M1 landing pad, which this check counts as
# an M1 change. The own check flow/checks/m1_mask.py (make eco2-checks)
# finds every such pad inside the M1 shape of its pin, so the M1 mask is
# unchanged.
[frozen]
start = "build/lovech_bpu/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only fix of release 2.1 that reconnects two spare flip-flops and nine spare gates"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan's count: eleven new nets between the spares and their loads, and
# 23 nets of the base that gain or lose pins (the stage's net list)
[[goal]]
figure = "nets_rerouted"
max = 34

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_128x64"
model = ["build/lovech_bpu_eco2/rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/lovech_bpu_eco2/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/lovech_bpu_eco2/rtl/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through reset_sync"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held static at 0 in functional use"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ctrl_request", "u_config_sync.ctrl_ack", "u_config_sync.status_request", "u_config_sync.status_ack"]
reason = "request and acknowledgement toggles of the continuous CTRL and STATUS handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.ctrl_hold"]
to = ["u_config_sync.core_ctrl_refine"]
reason = "CTRL holding register, captured only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold"]
to = ["u_config_sync.ring_blocks", "u_config_sync.ring_status_err"]
reason = "STATUS and BLOCKS holding register, captured only after the synchronized request toggles"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,case=workload"

# ----------------------------------------------------------------------------
# Unit checks
# ----------------------------------------------------------------------------

# The top-level bench stays at the ports, as the netlist simulations run it.
# This second build of it binds a check of the P0 reads, which no output
# shows, to the P0 banks' macro pins, the only nets inside the design that
# keep their names in the mutant runs. It also binds a row arrival check
# into interp. The flat design of the mutant runs holds no interp, so of the
# sign-off runs only the coverage runs make that check.
[[extra_bench]]
top = "tb_lovech_bpu"
files = ["build/lovech_bpu_eco2/rtl/models/fakeram7_128x64.v", "build/lovech_bpu_eco2/rtl/models/fakeregfile_128x64.v",
         "build/lovech_bpu_eco2/rtl/models/fakeram7_64x256.v", "build/lovech_bpu_eco2/tests/tb_lovech_bpu.sv",
         "build/lovech_bpu_eco2/tests/unit_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case=workload",
            "+test=backpressure +case=workload",
            "+test=core_reset +case=workload +early_rows",
            "+test=extremes +case=extremes +then=range"]

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------

# Logic power at least 10% below release 1.1's 31.17 mW (run r13), on the
# locked workload. The macro figure is what the SRAM Liberty views and the
# specification's per-macro powers give, so both figures are estimates.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.05

# Logic cell area, taps, fill and macros excluded. The hold-buffer share of
# at most 2.0% of this area is held by the project's own check (make checks).
[[goal]]
figure = "cell_area_um2"
max = 14640

# ----------------------------------------------------------------------------
# Committed tables
# ----------------------------------------------------------------------------

# The macro clock, hold-buffer and spare-group tables of the fixed layout,
# made by make eco2-checks
[[rebuilt]]
committed = "runs/r22_macro_clocks.rst"
built = "build/lovech_bpu_eco2/build/lovech_bpu/macro_clocks.rst"

[[rebuilt]]
committed = "runs/r22_hold_paths.rst"
built = "build/lovech_bpu_eco2/build/lovech_bpu/hold_paths.rst"

[[rebuilt]]
committed = "runs/r22_spare_groups.rst"
built = "build/lovech_bpu_eco2/build/lovech_bpu/spare_groups.rst"
