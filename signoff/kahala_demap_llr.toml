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
    "_154833_", "_154834_", "_154852_", "_154853_", "_154854_", "_154857_", "_154858_", "_154863_",
    "_154890_", "_154891_", "_154892_", "_154893_", "_154894_", "_154896_", "_154897_", "_154898_",
    "_154899_", "_154900_", "_154901_", "_154902_", "_154904_", "_154905_", "_154906_", "_154907_",
    "_154910_", "_154911_", "_154916_", "_154917_", "_154918_", "_154919_", "_154920_", "_154921_",
    "_154922_", "_154923_", "_154924_", "_154926_", "_154927_", "_154928_", "_154929_", "_154930_",
    "_154931_", "_154932_", "_154933_", "_155206_", "_155252_", "_155296_", "_155297_", "_155341_",
    "_155342_", "_155344_", "_155345_", "_155346_", "_155347_", "_155348_", "_155349_", "_155350_",
    "_155353_", "_155354_", "_155408_", "_155409_", "_155410_", "_155411_", "_155420_", "_155421_",
    "_155422_", "_155424_", "_155425_", "_155426_", "_155427_", "_155428_", "_155429_", "_155430_",
    "_155431_", "_155432_", "_155441_", "_155443_", "_155444_", "_155445_", "_155446_", "_155447_",
    "_155448_", "_155449_", "_155468_", "_155469_", "_155470_", "_155475_", "_155476_", "_155477_",
    "_155478_", "_155479_", "_155481_", "_155482_", "_155484_", "_155485_", "_155486_", "_155487_",
    "_155488_", "_155492_", "_155493_", "_155494_", "_155495_", "_155496_", "_155497_", "_155498_",
    "_155499_", "_155500_", "_155501_", "_155503_", "_155504_", "_155505_", "_155506_", "_155507_",
    "_155508_", "_155509_", "_155522_", "_155523_", "_155524_", "_155525_", "_155526_", "_155527_",
    "_155539_", "_155540_", "_155541_", "_155542_", "_155543_", "_155544_", "_166837_", "_167101_",
    "_167102_", "_167104_", "_167105_", "_167107_", "_167109_", "_167110_", "_167111_", "_167112_",
    "_167113_", "_167114_", "_167115_", "_167117_", "_167118_", "_167119_", "_167120_", "_167156_",
    "_167157_", "_167162_", "_167163_", "_167164_", "_167165_", "_167166_", "_167167_", "_167168_",
    "_167169_", "_167170_", "_167171_", "_167361_", "_167395_", "_167396_", "_167399_", "_167400_",
    "_167401_", "_167403_", "_167404_", "_167405_", "_167406_", "_167407_", "_167408_", "_167409_",
    "_167411_", "_167413_", "_167414_", "_167415_", "_167416_", "_167417_", "_167418_", "_167419_",
    "_167420_", "_167436_", "_167438_", "_167439_", "_167440_", "_167441_", "_167442_", "_167443_",
    "_167444_", "_167445_", "_167446_", "_167447_", "_167448_", "_167449_", "_167450_", "_167451_",
    "_167564_", "_167565_", "_167566_", "_167567_", "_167570_", "_167573_", "_167574_", "_167575_",
    "_167576_", "_167577_", "_167631_", "_167632_", "_167633_", "_167634_", "_167637_", "_167638_",
    "_167639_", "_167640_", "_167641_", "_167642_", "_167643_", "_167644_", "_167645_", "_167646_",
    "_167648_", "_167649_", "_167651_", "_167652_", "_167653_", "_167655_", "_167656_", "_167665_",
    "_167666_", "_167667_", "_167669_", "_167671_", "_167672_", "_167674_", "_167675_", "_167677_",
    "_167678_", "_167680_", "_167681_", "_167683_", "_167684_", "_167686_", "_167687_", "_167688_",
    "_167689_", "_167700_", "_167701_", "_167702_", "_167703_", "_167704_", "_167705_", "_167706_",
    "_167707_", "_167708_", "_167709_", "_167710_", "_167711_", "_167712_", "_167719_", "_167720_",
    "_167721_", "_167722_", "_167723_", "_167725_", "_167726_", "_167727_", "_167728_", "_167729_",
    "_167730_", "_167731_", "_167732_", "_167733_", "_167734_", "_167735_", "_167736_", "_167743_",
    "_167745_", "_167746_", "_167747_", "_167748_", "_167749_", "_167750_", "_167751_", "_167763_",
    "_167764_", "_167765_", "_167766_", "_167767_", "_167768_", "_191946_", "_191947_", "_191948_",
    "_191949_", "_191950_", "_191951_", "_191952_", "_191953_", "_191954_", "_191955_", "_191956_",
    "_191958_", "_191959_", "_191960_", "_195344_", "_195346_", "_195347_", "_195367_", "_198016_",
    "_198025_", "_198026_", "_198047_", "place11881",
    # end of the removed gates
]
reason = "the patch replaces the LLR rounding logic of both demappers: its cells carry the demapper's prefix, and the gates that only the old rounding used are removed"

# The patch's own targets, from its synthesized size: 1,932 gates and 122 load buffers to build in
# the database and 308 dead gates to remove, with room for the repair's swaps, and the nets that
# the new cells and the moved register pins touch (2,881). The goals were set at 3,000, 300 and
# 4,500 for a first patch of 2,672 gates, 242 removed and 3,838 nets. The patch whose matches are
# confirmed on further pattern families (run e04) reuses fewer of the database's nets, so 308 of
# the old rounding's gates go dead; the removed-cells goal was set again from that size, at 380
# (the first goal's ratio to its patch), before the patch's sign-off ran. The other goals stand.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 380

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
