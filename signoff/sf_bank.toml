# -----------------------------------------------------------------------------
# sf_bank.toml : sign-off configuration of the bank partition
# -----------------------------------------------------------------------------

include = "signoff/sf_bank.limits.toml"
design  = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth.v"
def   = "build/sf_bank/final.def"
gds   = "build/sf_bank/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_bank.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sf_bank.mbist.sdc"]

# -----------------------------------------------------------------------------
# Ports: the driving cell and load of the integration notes
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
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

# Bank 0 alone receives every request in this window, so it issues a lookup
# every second cycle: the full rate that peak power assumes for each bank.
# Each way SRAM then draws at least the specification's 2.5 mW.
[power]
workload = "test=workload"
from_ns  = "bank_peak_start_ns"
to_ns    = "bank_peak_end_ns"
macro_mw.fakeram_256x64 = 2.5
