# Spare cell mix

TIE_MASTER = "TIELOx1_ASAP7_75t_R"
FLOP_MASTER = "DFFHQNx1_ASAP7_75t_L"
FLOP_CLOCK = "clk_core"

# Cells of one cluster and how many of each
MIX = [
    ("INVx2_ASAP7_75t_R", "inv", 2),
    ("BUFx2_ASAP7_75t_R", "buf", 2),
    ("NAND2x1_ASAP7_75t_R", "nand2", 2),
    ("NAND3x1_ASAP7_75t_R", "nand3", 2),
    ("NOR2x1_ASAP7_75t_R", "nor2", 3),
    ("NOR3x1_ASAP7_75t_R", "nor3", 2),
    ("AOI21x1_ASAP7_75t_R", "aoi21", 2),
    ("OAI21x1_ASAP7_75t_R", "oai21", 2),
    ("AOI22x1_ASAP7_75t_R", "aoi22", 1),
    ("OAI22x1_ASAP7_75t_R", "oai22", 1),
    ("XOR2x1_ASAP7_75t_R", "xor2", 2),
    (FLOP_MASTER, "dff", 2),
]
