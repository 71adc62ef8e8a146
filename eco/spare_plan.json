{
  "prefix": "spare_g",
  "tiles": [11, 7],
  "reach_um": 30.0,
  "ties": {
    "hi": {"cell": "tie_hi", "master": "TIEHIx1_ASAP7_75t_R", "pin": "H"},
    "lo": {"cell": "tie_lo", "master": "TIELOx1_ASAP7_75t_R", "pin": "L"}
  },
  "spares": [
    {"cell": "inv_x1", "master": "INVx1_ASAP7_75t_R", "inputs": {"A": "lo"}, "output": "Y"},
    {"cell": "inv_x4", "master": "INVx4_ASAP7_75t_R", "inputs": {"A": "lo"}, "output": "Y"},
    {"cell": "buf_x2", "master": "BUFx2_ASAP7_75t_R", "inputs": {"A": "lo"}, "output": "Y"},
    {"cell": "buf_x4", "master": "BUFx4_ASAP7_75t_R", "inputs": {"A": "lo"}, "output": "Y"},
    {"cell": "nand2", "master": "NAND2x1_ASAP7_75t_R", "inputs": {"A": "lo", "B": "lo"}, "output": "Y"},
    {"cell": "nor2", "master": "NOR2x1_ASAP7_75t_R", "inputs": {"A": "lo", "B": "lo"}, "output": "Y"},
    {"cell": "aoi22", "master": "AOI22x1_ASAP7_75t_R", "inputs": {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}, "output": "Y"},
    {"cell": "oai22", "master": "OAI22x1_ASAP7_75t_R", "inputs": {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}, "output": "Y"},
    {"cell": "xor2", "master": "XOR2x2_ASAP7_75t_R", "inputs": {"A": "lo", "B": "lo"}, "output": "Y"},
    {"cell": "ao32", "master": "AO32x1_ASAP7_75t_R", "inputs": {"A1": "lo", "A2": "lo", "A3": "lo", "B1": "lo", "B2": "lo"}, "output": "Y"},
    {"cell": "dff_clear", "master": "DFFASRHQNx1_ASAP7_75t_R", "inputs": {"CLK": "lo", "D": "lo", "RESETN": "lo", "SETN": "hi"}, "output": "QN"},
    {"cell": "dff_scan", "master": "SDFHx1_ASAP7_75t_R", "inputs": {"CLK": "lo", "D": "lo", "SE": "lo", "SI": "lo"}, "output": "QN"}
  ]
}
