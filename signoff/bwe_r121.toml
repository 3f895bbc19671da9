# ==============================================================================
# bwe_r121.toml
# Sign-off configuration of release 1.2.1: release 1.2 with the row counter
# mend (doc/spec.rst section 7.3), laid out by a new run of release 1.2's flow
# ==============================================================================

include  = ["signoff/bwe.limits.toml", "signoff/bwe.crossings.toml"]
name     = "bwe-r121"
design   = "r121/design.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/r121/bwe/1_synth.v"
odb   = "build/r121/bwe/6_final.odb"
gds   = "build/r121/bwe/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bwe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwe_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave takes word transfers only, so address bits 1 and 0 are not decoded, and HTRANS[0] only tells SEQ from NONSEQ, which it treats alike"

# ------------------------------------------------------------------------------
# Registers merged by synthesis
# ------------------------------------------------------------------------------

# None. Synthesis keeps every register of the RTL apart (flow/synth.tcl), so
# the RTL match pairs each register by name and needs no [[retimed]] entry.
# Registers that nothing reads are still removed; the check lists them as
# only in the RTL and passes.

# ------------------------------------------------------------------------------
# Crossing added by the row counter mend
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.source_rows"]
to     = ["u_coordgen.band_room"]
reason = "in the cycle of cfg_start the band-room flag takes SOURCE_ROWS from the register file, which holds while request and synchronized acknowledge are low, as for the next-panel registers"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Release 1.2's bench on the mended RTL
# ------------------------------------------------------------------------------

# The bench takes twelve runs at most, so the patched bench keeps eleven of
# release 1.2's runs and adds the row_gap run. Release 1.2's bench, unchanged,
# runs here on the mended RTL with all twelve of its runs, the second stall
# run among them.
[[extra_bench]]
top       = "bwe_tb"
files     = ["tb/bwe_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=split", "+test=split_first", "+test=window", "+test=panels", "+test=mesh",
             "+test=ahb", "+test=stall +seed=1", "+test=core_reset", "+test=fabric_reset", "+test=mesh16",
             "+test=stall +seed=2 +case=workload"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
