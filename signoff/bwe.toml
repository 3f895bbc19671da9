# ==============================================================================
# bwe.toml
# Sign-off configuration of the bitmap warp engine
# ==============================================================================

include  = ["signoff/bwe.limits.toml", "signoff/bwe.crossings.toml"]
design   = "design.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/bwe/1_synth.v"
odb   = "build/bwe/6_final.odb"
gds   = "build/bwe/6_final.gds"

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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
