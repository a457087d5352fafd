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
except = [
    "u_demapper_a.*", "u_demapper_b.*",
    # gates that the patch removes, written by eco/llr_rounding/frozen.py from patch.tcl's list
    "_154920_", "_154921_", "_154922_", "_154923_", "_154924_", "_154925_", "_154926_", "_154927_",
    "_154928_", "_154929_", "_154930_", "_154931_", "_154933_", "_155206_", "_155342_", "_155344_",
    "_155345_", "_155346_", "_155347_", "_155348_", "_155349_", "_155350_", "_155354_", "_155411_",
    "_155419_", "_155420_", "_155421_", "_155422_", "_155424_", "_155425_", "_155426_", "_155427_",
    "_155428_", "_155429_", "_155430_", "_155431_", "_155432_", "_155433_", "_155434_", "_155435_",
    "_155436_", "_155437_", "_155438_", "_155439_", "_155440_", "_155441_", "_155442_", "_155443_",
    "_155444_", "_155445_", "_155446_", "_155447_", "_155448_", "_155449_", "_155468_", "_155469_",
    "_155470_", "_155475_", "_155476_", "_155477_", "_155478_", "_155479_", "_155481_", "_155482_",
    "_155487_", "_155488_", "_155489_", "_155490_", "_155491_", "_155492_", "_155493_", "_155494_",
    "_155495_", "_155496_", "_155497_", "_155498_", "_155499_", "_155500_", "_155501_", "_155503_",
    "_155504_", "_155505_", "_155506_", "_155507_", "_155508_", "_155509_", "_155514_", "_155515_",
    "_155520_", "_155521_", "_155522_", "_155523_", "_155524_", "_155525_", "_155526_", "_155527_",
    "_155528_", "_155529_", "_155530_", "_155531_", "_155532_", "_155536_", "_155537_", "_155538_",
    "_155539_", "_155540_", "_155541_", "_155542_", "_155543_", "_155544_", "_167157_", "_167162_",
    "_167163_", "_167164_", "_167165_", "_167166_", "_167167_", "_167168_", "_167169_", "_167170_",
    "_167171_", "_167361_", "_167565_", "_167566_", "_167567_", "_167570_", "_167573_", "_167574_",
    "_167575_", "_167576_", "_167577_", "_167631_", "_167632_", "_167633_", "_167634_", "_167642_",
    "_167643_", "_167644_", "_167645_", "_167646_", "_167647_", "_167648_", "_167649_", "_167650_",
    "_167651_", "_167652_", "_167653_", "_167654_", "_167655_", "_167656_", "_167657_", "_167658_",
    "_167659_", "_167660_", "_167661_", "_167662_", "_167663_", "_167664_", "_167665_", "_167666_",
    "_167667_", "_167669_", "_167671_", "_167672_", "_167674_", "_167675_", "_167677_", "_167678_",
    "_167680_", "_167681_", "_167683_", "_167684_", "_167701_", "_167702_", "_167703_", "_167704_",
    "_167705_", "_167706_", "_167707_", "_167708_", "_167709_", "_167710_", "_167711_", "_167712_",
    "_167713_", "_167714_", "_167715_", "_167716_", "_167717_", "_167718_", "_167719_", "_167720_",
    "_167721_", "_167722_", "_167723_", "_167725_", "_167726_", "_167727_", "_167728_", "_167729_",
    "_167730_", "_167731_", "_167732_", "_167745_", "_167746_", "_167747_", "_167748_", "_167749_",
    "_167750_", "_167751_", "_167755_", "_167756_", "_167761_", "_167762_", "_167763_", "_167764_",
    "_167765_", "_167766_", "_167767_", "_167768_", "_191946_", "_191948_", "_191949_", "_191950_",
    "_191952_", "_191953_", "_191954_", "_191955_", "_191956_", "_191957_", "_191958_", "_191959_",
    "_191960_", "_195344_", "_195346_", "_195347_", "_195367_", "_198016_", "_198025_", "_198026_",
    "_198047_", "place11881",
    # end of the removed gates
]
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
