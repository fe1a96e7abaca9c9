# ------------------------------------------------------------------
# beamformer.toml    sign-off configuration of the beamformer block
# ------------------------------------------------------------------

include = ["signoff/beamformer.limits.toml", "signoff/beamformer.sources.toml"]
design  = "design.json"

# The flow's build folder; a run in another one is judged with -D build=FOLDER
[vars]
build = "build/beamformer"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/beamformer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/beamformer_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets set by the specification, beyond the locked ones
# ------------------------------------------------------------------

# The AHB fabric releases hresetn on hclk, with the AHB budget
[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 9.0]

# Every port in shift mode, a quarter of the 40 ns shift period
[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en", "rst_n", "hresetn", "smp_data", "smp_strobe",
             "fire_strobe", "fire_bank", "beam_data", "beam_id", "beam_valid", "beam_last",
             "ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode, where scan_en holds them idle, with a
# quarter of their clock's period
[[timing.port]]
name      = ["scan_in[9]", "scan_out[9]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.88]
output_ns = [0.0, 1.88]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave serves single transfers, so SEQ and NONSEQ, and IDLE and BUSY, get the same answer"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the asynchronous core reset is released through the two-stage reset synchronizer"

# Request and reset acknowledge into the core
[[crossing]]
scheme = "synchroniser"
from   = ["bus_request", "bus_reset_acknowledge"]
to     = ["u_regs.u_request_sync.first_stage", "u_regs.u_reset_acknowledge_sync.first_stage"]
reason = "four-phase request and the bus side's acknowledge of the core reset flag, levels held until the core answers, into two-stage synchronizers on clk"

# Acknowledge, reset flag and interrupt into the bus side
[[crossing]]
scheme = "synchroniser"
from   = ["core_acknowledge", "core_reset_flag", "core_interrupt"]
to     = ["u_ahb.u_acknowledge_sync.first_stage", "u_ahb.u_reset_flag_sync.first_stage", "u_ahb.u_interrupt_sync.first_stage"]
reason = "four-phase acknowledge, core reset flag and interrupt, levels from clk flip-flops, into two-stage synchronizers on hclk"

# Address, direction and write data of a request
[[crossing]]
scheme = "qualified"
from   = ["bus_address", "bus_write", "bus_write_data"]
reason = "hclk holding registers that load only while no request is pending, copied by the core in the cycle in which it takes the request from u_regs.u_request_sync"

# Read data and error of the answer
[[crossing]]
scheme = "qualified"
from   = ["core_read_data", "core_error"]
reason = "clk registers written before core_acknowledge rises and held until the request falls, used by the bus side only once u_ahb.u_acknowledge_sync shows the acknowledge"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# Power and IR drop are judged at full load, over the window of the
# sustained run in which all six gates are open. The testbench prints
# its bounds as FIGURE lines, the same that the idle power test reads.
[power]
workload = "test=workload"
mode     = "func"
corner   = "typ_1p20V_25C"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------
# The kit's main rules run; its extra rule sets are left out, as a
# release run leaves them out for a block of over 10,000 cells. In run
# final-1 one of them had not finished after 70 minutes.
[decks]
extra_rules = false
