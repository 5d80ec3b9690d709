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
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field lies in bits 2:0 (IRQ_STATUS, IRQ_ENABLE, BIST_CONTROL); the upper write-data bits have no register"

[[allow]]
what   = "unread_input"
names  = [
  "birsp_data[0]", "birsp_data[1]", "birsp_data[2]", "birsp_data[3]", "birsp_data[16]", "birsp_data[17]", "birsp_data[18]", "birsp_data[19]",
  "birsp_data[20]", "birsp_data[21]", "birsp_data[22]", "birsp_data[23]", "birsp_data[24]", "birsp_data[25]", "birsp_data[26]", "birsp_data[27]",
  "birsp_data[40]", "birsp_data[41]", "birsp_data[42]", "birsp_data[43]", "birsp_data[44]", "birsp_data[45]", "birsp_data[46]", "birsp_data[47]",
  "birsp_data[48]", "birsp_data[49]", "birsp_data[50]", "birsp_data[51]", "birsp_data[64]", "birsp_data[65]", "birsp_data[66]", "birsp_data[67]",
  "birsp_data[68]", "birsp_data[69]", "birsp_data[70]", "birsp_data[71]", "birsp_data[72]", "birsp_data[73]", "birsp_data[74]", "birsp_data[75]",
  "birsp_data[88]", "birsp_data[89]", "birsp_data[90]", "birsp_data[91]", "birsp_data[92]", "birsp_data[93]", "birsp_data[94]", "birsp_data[95]",
  "birsp_data[96]", "birsp_data[97]", "birsp_data[98]", "birsp_data[99]", "birsp_data[112]", "birsp_data[113]", "birsp_data[114]", "birsp_data[115]",
  "birsp_data[116]", "birsp_data[117]", "birsp_data[118]", "birsp_data[119]", "birsp_data[120]", "birsp_data[121]", "birsp_data[122]", "birsp_data[123]",
  "birsp_data[136]", "birsp_data[137]", "birsp_data[138]", "birsp_data[139]", "birsp_data[140]", "birsp_data[141]", "birsp_data[142]", "birsp_data[143]",
  "birsp_data[144]", "birsp_data[145]", "birsp_data[146]", "birsp_data[147]", "birsp_data[160]", "birsp_data[161]", "birsp_data[162]", "birsp_data[163]",
  "birsp_data[164]", "birsp_data[165]", "birsp_data[166]", "birsp_data[167]", "birsp_data[168]", "birsp_data[169]", "birsp_data[170]", "birsp_data[171]",
  "birsp_data[184]", "birsp_data[185]", "birsp_data[186]", "birsp_data[187]", "birsp_data[188]", "birsp_data[189]", "birsp_data[190]", "birsp_data[191]",
  "birsp_data[192]", "birsp_data[193]", "birsp_data[194]", "birsp_data[195]", "birsp_data[208]", "birsp_data[209]", "birsp_data[210]", "birsp_data[211]",
  "birsp_data[212]", "birsp_data[213]", "birsp_data[214]", "birsp_data[215]", "birsp_data[216]", "birsp_data[217]", "birsp_data[218]", "birsp_data[219]",
  "birsp_data[232]", "birsp_data[233]", "birsp_data[234]", "birsp_data[235]", "birsp_data[236]", "birsp_data[237]", "birsp_data[238]", "birsp_data[239]",
  "birsp_data[240]", "birsp_data[241]", "birsp_data[242]", "birsp_data[243]", "birsp_data[256]", "birsp_data[257]", "birsp_data[258]", "birsp_data[259]",
  "birsp_data[260]", "birsp_data[261]", "birsp_data[262]", "birsp_data[263]", "birsp_data[264]", "birsp_data[265]", "birsp_data[266]", "birsp_data[267]",
  "birsp_data[280]", "birsp_data[281]", "birsp_data[282]", "birsp_data[283]", "birsp_data[284]", "birsp_data[285]", "birsp_data[286]", "birsp_data[287]",
  "birsp_data[288]", "birsp_data[289]", "birsp_data[290]", "birsp_data[291]", "birsp_data[304]", "birsp_data[305]", "birsp_data[306]", "birsp_data[307]",
  "birsp_data[308]", "birsp_data[309]", "birsp_data[310]", "birsp_data[311]", "birsp_data[312]", "birsp_data[313]", "birsp_data[314]", "birsp_data[315]",
  "birsp_data[328]", "birsp_data[329]", "birsp_data[330]", "birsp_data[331]", "birsp_data[332]", "birsp_data[333]", "birsp_data[334]", "birsp_data[335]",
  "birsp_data[336]", "birsp_data[337]", "birsp_data[338]", "birsp_data[339]", "birsp_data[352]", "birsp_data[353]", "birsp_data[354]", "birsp_data[355]",
  "birsp_data[356]", "birsp_data[357]", "birsp_data[358]", "birsp_data[359]", "birsp_data[360]", "birsp_data[361]", "birsp_data[362]", "birsp_data[363]",
  "birsp_data[376]", "birsp_data[377]", "birsp_data[378]", "birsp_data[379]", "birsp_data[380]", "birsp_data[381]", "birsp_data[382]", "birsp_data[383]"
]
reason = "the BIRsp opcode (bits 3:0) and reserved bits (23:16) of each port are ignored by the interface specification: any response clears the pending bit"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "core reset: asserted asynchronously, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["prst_n"]
to     = ["u_ctrl.u_prst_sync.stage1", "u_ctrl.u_prst_sync.stage2"]
reason = "APB reset: asserted asynchronously, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ctrl.u_prst_sync.stage2"]
reason = "the synchronized APB reset clears the clk end of the APB handshake through a synchronizer of its own"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 asynchronous test reset: it clears the unscanned TAP's flops directly, as the standard requires, and reaches clk logic only through the TAP link's synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_apb_registers.core_request", "u_ctrl.u_core_registers.core_acknowledge", "u_ctrl.u_core_registers.access_ready", "u_ctrl.u_core_registers.core_ready_flag", "u_ctrl.u_ce_event_sync.request", "u_ctrl.u_ce_event_sync.acknowledge", "u_ctrl.u_ded_event_sync.request", "u_ctrl.u_ded_event_sync.acknowledge", "u_ctrl.u_done_event_sync.request", "u_ctrl.u_done_event_sync.acknowledge", "u_ctrl.u_tap.link_reset_n", "u_ctrl.u_tap.start_request", "u_ctrl.u_tap.result_taken", "u_ctrl.u_tap_link.result_phase", "u_ctrl.u_tap_link.start_acknowledge"]
gated_by = ["u_ctrl.u_tap_link.u_link_reset_sync.stage2"]
reason = "request, acknowledge and flag bits of the APB, interrupt-event and TAP handshakes, one bit each through a two-stage synchronizer; the TAP link's synchronizers are also cleared by the TAP reset, synchronized into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_apb_registers.core_index", "u_ctrl.u_apb_registers.core_write", "u_ctrl.u_apb_registers.core_write_data"]
reason = "APB command to the clk-domain registers: held while the synchronized request is up, and taken only on it"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_core_registers.core_read_data", "u_ctrl.u_core_registers.core_error"]
reason = "clk-domain register answer: held while the synchronized acknowledge is up, and taken only on it"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_tap_link.result_shadow"]
reason = "MBIST result mailbox for the TAP: held while its phase bit is stable, and copied only after the synchronized phase changes"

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
