# ==============================================================================
# bwe_eco.toml
# Sign-off configuration of release 1.3, the ECO on release 1.2
# ==============================================================================

include  = ["signoff/bwe.limits.toml", "signoff/bwe.crossings.toml", "build/eco/frozen_except.toml"]
name     = "bwe-eco"
design   = "eco/design.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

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
# Crossing added by the ECO
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.panel_invert"]
to     = ["u_coordgen.next_invert*"]
reason = "PANEL_MODE.INVERT is a fifth geometry register: it holds while request and synchronized acknowledge are low, and is taken only on cfg_start"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement, and the ECO's flip-flops are stitched into them; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Release 1.2's bench on the patched RTL
# ------------------------------------------------------------------------------

# The bench takes twelve runs at most, so the patched bench keeps eleven of
# release 1.2's runs and adds the invert run. Release 1.2's bench, unchanged,
# runs here on the patched RTL with every run but ahb. That run writes all
# ones to 0x00C as an unmapped address and expects 0 back, and 0x00C is
# PANEL_MODE from release 1.3, so it fails there by the change itself; the
# patched bench probes 0x050 instead.
[[extra_bench]]
top       = "bwe_tb"
files     = ["tb/bwe_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=split", "+test=split_first", "+test=window", "+test=panels", "+test=mesh",
             "+test=stall +seed=1", "+test=core_reset", "+test=fabric_reset", "+test=mesh16",
             "+test=stall +seed=2 +case=workload"]

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The ECO stage writes the except list (build/eco/frozen_except.toml): the
# start cells that it swept, whose cones the patch replaced, and its new
# flip-flops, which are new clock sinks. Its goals below bound both counts.
[frozen]
start  = "build/bwe/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 ECO: start cells swept with the cones that the patch replaced, and the new flip-flops of the inverted-panel setting"

# ------------------------------------------------------------------------------
# ECO goals, set from the plan (doc/eco.rst, section 3.2)
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 800

[[goal]]
figure = "cells_removed"
max    = 500

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
