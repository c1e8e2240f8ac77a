# ============================================================================
# lovech_bpu_deep.toml
# Sign-off configuration of the deep-window derivative
# ============================================================================

include = "signoff/lovech_bpu_deep.limits.toml"
design = "designs/lovech_bpu_deep.json"

[files]
synth = "build/lovech_bpu_deep/synth.v"
def = "build/lovech_bpu_deep/final.def"
gds = "build/lovech_bpu_deep/final.gds"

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
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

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
files = ["rtl/models/fakeram_256x64.v", "rtl/models/fakeregfile_128x64.v", "rtl/models/fakeram7_64x256.v",
         "tests/deep/tb_lovech_bpu.sv", "tests/unit_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +case=workload",
            "+test=backpressure +case=workload",
            "+test=core_reset +case=workload +early_rows",
            "+test=extremes +case=extremes +then=range"]

# ----------------------------------------------------------------------------
# Committed tables
# ----------------------------------------------------------------------------

# The macro clock, hold-buffer and spare-group tables of the derivative's
# release layout (run r38), made by make checks from the final layout
[[rebuilt]]
committed = "runs/r38_macro_clocks.rst"
built = "build/lovech_bpu_deep/macro_clocks.rst"

[[rebuilt]]
committed = "runs/r38_hold_paths.rst"
built = "build/lovech_bpu_deep/hold_paths.rst"

[[rebuilt]]
committed = "runs/r38_spare_groups.rst"
built = "build/lovech_bpu_deep/spare_groups.rst"

# ----------------------------------------------------------------------------
# Goals of the derivative
# ----------------------------------------------------------------------------

# The speed grade of release 3.0, 1.2 GHz at SS, which the locked limits set
[[goal]]
figure = "period_ns"
max = 0.833

# Release 3.0's bound of 35.3 mW plus 5% for the larger die, on the locked
# workload. The macro figure is what the SRAM Liberty views and the
# specification's per-macro powers give, so both figures are estimates.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 37.0

# Logic cell area with the spares, taps, fill and macros excluded: release
# 3.0's bound plus 5%
[[goal]]
figure = "cell_area_um2"
max = 16900
