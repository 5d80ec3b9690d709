# -----------------------------------------------------------------------------
# sf_slice.toml : sign-off configuration of the slice top level
# -----------------------------------------------------------------------------

include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.power.toml"]
design  = "designs/sf_slice.json"
patience = 3

[files]
synth = "build/sf_slice/synth.v"
def   = "build/sf_slice/final.def"
gds   = "build/sf_slice/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sf_slice.mbist.sdc"]

# -----------------------------------------------------------------------------
# Ports: the driving cell and load of the integration notes
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[timing]
max_delay_ns = 1.111

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sf_bank"
lef  = "build/sf_bank/sf_bank.lef"
gds  = "build/sf_bank/final.gds"
lib  = { slow = "build/sf_bank/sf_bank_slow.lib", fast = "build/sf_bank/sf_bank_fast.lib", typical = "build/sf_bank/sf_bank_typical.lib" }

# -----------------------------------------------------------------------------
# Test logic added in layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The peak window keeps the request port saturated while victims with all 16
# sharers keep the four egress SRAMs writing every cycle. Each egress SRAM
# draws at least the specification's 1.8 mW; the banks count with their own
# runs' power, at the full lookup rate.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.fakeregfile_128x64 = 1.8
