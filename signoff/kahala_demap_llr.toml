include = "signoff/kahala_demap.limits.toml"
design = "build/eco/llr_rounding/src/design.json"
patience = 3

# The patched synthesis is release 1.0's netlist with the changed registers' cones of the patched
# RTL's synthesis, as eco/llr_rounding/cones.py writes it. The patched RTL's own synthesis differs
# from release 1.0's netlist at registers outside the demappers wherever the RTL leaves a value
# free, so it cannot serve the register-by-register comparison; rtl compares the layout with the
# patched RTL itself.
[files]
synth = "build/eco/llr_rounding/patch/1_2_yosys_patched.v"
odb = "build/eco/llr_rounding/flow/results/asap7/kahala_demap/base/6_final.odb"
gds = "build/eco/llr_rounding/flow/results/asap7/kahala_demap/base/6_final.gds"

[frozen]
start = "build/flow/results/asap7/kahala_demap/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_demapper_a.*", "u_demapper_b.*"]
reason = "the patch replaces the LLR rounding logic of both demappers: its cells carry the demapper's prefix, and the gates that only the old rounding used are removed"

# The patch's own targets, from its synthesized size: 2,672 gates to build in the database and
# 242 dead gates to remove, with room for the repair's swaps, and the nets that the new gates and
# the moved register pins touch (3,838).
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4500

[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[31]"]
reason = "registers are word-aligned, APB4 protection is ignored, and no register has a bit 31 (interface specification, APB4 and register map)"

[[allow]]
what = "unread_input"
names = ["re_a_data[64]", "re_b_data[64]", "re_a_data[73]", "re_a_data[74]", "re_a_data[75]", "re_a_data[76]",
         "re_b_data[73]", "re_b_data[74]", "re_b_data[75]", "re_b_data[76]"]
reason = "weights are per PRB pair, so the PRB index's low bit selects nothing, and the OFDM symbol index is informative only, since REs arrive in symbol order with slot flags (interface specification, RE input)"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_request_a", "u_apb_regs.commit_request_b", "u_apb_regs.soft_request_a",
        "u_apb_regs.soft_request_b", "u_apb_regs.snapshot_request"]
reason = "commit, soft-reset and snapshot requests are pclk levels held until core acknowledges them, each through a kd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_ack_core_a", "u_apb_regs.commit_ack_core_b", "u_clock_reset.srst_ack_a",
        "u_clock_reset.srst_ack_b", "u_apb_regs.snapshot_ack_core"]
reason = "the acknowledges are core levels held until pclk drops its request, each through a kd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_a_*", "u_apb_regs.shadow_b_*"]
reason = "the shadow set is held in pclk while its commit request is pending, and core loads it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_blocks_a", "u_apb_regs.snapshot_blocks_b", "u_apb_regs.snapshot_discarded_a",
        "u_apb_regs.snapshot_dropped_a", "u_apb_regs.snapshot_discarded_b", "u_apb_regs.snapshot_dropped_b",
        "u_apb_regs.snapshot_status"]
reason = "the status snapshot is loaded in core once per request and held until pclk has seen the synchronised acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"
