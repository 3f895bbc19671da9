# ==============================================================================
# bwe.crossings.toml
# Clock-domain crossings of the bitmap warp engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Fabric to core
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.start_req*", "u_regfile.commit_req*"]
reason = "four-phase handshake requests, each through a two-flop bwe_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.fabric_reset_q"]
reason = "registered fabric reset, through a two-flop bwe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.panel_lines", "u_regfile.source_rows", "u_regfile.cell_chunks", "u_regfile.cell_lines"]
to     = ["u_coordgen.next_*"]
reason = "START geometry holds while request and synchronized acknowledge are low, and is taken only on cfg_start"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.mesh_staging", "u_regfile.mesh_cell", "u_regfile.mesh_bank_sel"]
to     = ["u_mesh.u_bank_*", "u_cdc.mesh_we*", "u_cdc.commit_ok*"]
reason = "commit word, cell and bank hold while request and synchronized acknowledge are low, and are taken only at the synchronized request's rising edge"

# ------------------------------------------------------------------------------
# Core to fabric
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.start_ack_q", "u_cdc.commit_ack_q"]
reason = "handshake acknowledges, each through a two-flop bwe_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_coordgen.running", "u_coordgen.armed", "u_coordgen.active_bank", "u_cdc.core_in_reset_q", "u_cdc.window_toggle_q"]
reason = "status levels and the window error toggle, each through a two-flop bwe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.start_ok*", "u_cdc.commit_ok*"]
to     = ["u_regfile.*"]
reason = "ok bits settle before their acknowledge rises and are read only while the synchronized acknowledge is high"

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted at the clear of both bwe_rst_sync flops and released through them"
