include = "signoff/cre.limits.toml"
design = "designs/cre_peak.json"
name = "cre_peak"
patience = 3

# Release 1.1 on the base revision: the patched design, its netlist and the layout of the functional ECO
[files]
synth = "build/peak/synth/synth.v"
def = "build/peak/base/8_peak.def"
gds = "build/peak/base/8_peak.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]
vars = { PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload,cases=cases"

[[allow]]
what = "constant_output"
names = ["rec_tdata[63]", "res_tdata[13]", "res_tdata[14]", "res_tdata[15]", "res_tdata[29]", "res_tdata[30]", "res_tdata[31]", "s_axi_bresp", "s_axi_rresp"]
reason = "bits that the interface document defines as zero, and responses that are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the register port takes whole words only, so byte strobes, protection and the byte address bits are ignored, as the interface document says"

# The change starts from the routed base revision
[frozen]
start = "build/cre/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The names in the except list are written by scripts/frozen_except.py from removed.txt, the list of cells that
# the functional ECO took out, and make peak fails when they differ from it. Only the patterns are kept by hand.
except = [
    "u_synth.beat_held*", "u_synth.beat_peak_held*", "u_synth.tile_peak*", "u_synth.record_peak*", "_083460_",
    "_083461_", "_083462_", "_083463_", "_083554_", "_083555_", "_083556_", "_083557_", "_083558_", "_083559_",
    "_083560_", "_083561_", "_091971_", "_091972_", "_091984_", "_091985_", "_091986_", "_091987_", "_091998_",
    "_091999_", "_092000_", "_092001_", "_092013_", "_092014_", "_092015_", "_092016_", "_092017_", "_092029_",
    "_092030_", "_092031_", "_092032_", "_092033_", "_092045_", "_092046_", "_092047_", "_092048_", "_092049_",
    "_092060_", "_092061_", "_092062_", "_092063_", "_092064_", "_092076_", "_092077_", "_092088_", "_092877_",
    "_092879_", "_092880_", "_092881_", "_092882_", "_092883_", "_092884_", "_093138_", "_093139_", "_093140_",
    "_093513_", "_093514_", "_093515_", "_093517_", "_093518_", "_093519_", "_093521_", "_093522_", "_093523_",
    "_093524_", "_093525_", "_093526_", "_093844_", "_096695_", "_096696_", "_096697_", "_096698_", "_096699_",
    "_096700_", "_096701_", "_096702_", "_096703_", "_096704_", "_100994_", "_100995_", "_109820_", "_109821_",
    "_109822_", "_109823_", "_109824_", "_109825_", "_109826_", "_109827_", "_109828_", "_109829_", "_109876_",
    "_109877_", "_109878_", "_109879_", "_109880_", "_109934_", "_109935_", "_109936_", "_109937_", "_109938_",
    "_109950_", "_109951_", "_109952_", "_109953_", "_109954_", "_109976_", "_109977_", "_109978_", "_109979_",
    "_109980_", "_109981_", "_109982_", "_109983_", "_109984_", "_109985_", "_109986_", "_109987_", "_109988_",
    "_109989_", "_109990_", "_112642_", "_112643_", "_112644_", "_112645_", "_112683_", "_112684_", "_112685_",
    "_112692_", "_112693_", "_112694_", "_113142_", "_113143_", "_113144_", "_113276_", "_113277_", "_113278_",
    "_113401_", "_113402_", "_113403_", "_113423_", "_113424_", "_113425_", "_118859_", "_118860_", "_118861_",
    "_118862_", "_118863_", "_121360_", "_121361_", "_121362_", "_121363_", "_121364_", "_121381_", "_121382_",
    "_121383_", "_121384_", "_121385_", "_121397_", "_121398_", "_121399_", "_121400_", "_121401_", "_121413_",
    "_121414_", "_121415_", "_121416_", "_121417_", "_121440_", "_121441_", "_121442_", "_121443_", "_121444_",
    "_122696_", "_122697_", "_122704_", "_122705_", "_122706_", "_122707_", "_122732_", "_122733_", "_122752_",
    "_122753_", "_122754_", "_122773_", "_122774_", "_122781_", "_122782_", "_122783_", "_122784_", "_122792_",
    "_122793_", "_122794_", "_122802_", "_122803_", "_122804_", "_122805_", "_122848_", "_122849_", "_122850_",
    "_122851_", "_122852_", "_122855_", "_122856_", "_122857_", "_122858_", "_122859_", "_122860_", "_122861_",
    "_122892_", "_122893_", "_122894_", "_122914_", "_122915_", "_122916_", "_129066_", "_129067_", "_129068_",
    "_129069_", "_129103_", "_129104_", "_129105_", "_129106_", "_129107_", "_129108_", "_129109_", "_129110_",
    "_129111_", "_129113_", "rebuffer5129", "rebuffer5132", "rebuffer5140", "rebuffer6351", "rebuffer6352",
    "rebuffer6355", "rebuffer6357", "rebuffer6620", "rebuffer6621", "rebuffer6622", "rebuffer6623", "rebuffer6624"
]
reason = "The functional change adds the peak registers, which are new sinks of the read side's clock tree, and takes out the gates whose logic it replaces. Pins, pin order, outline, the clock tree's cells and every other cell of the base stay as they are."
