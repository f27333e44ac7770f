# Layout with one withdrawn memory

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
memory = layout.create_cell("RM_IHPSG13_2P_1024x32_c2_bm_bist")
memory.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 10000, 10000))
top = layout.create_cell("store_bad")
top.insert(kdb.CellInstArray(memory.cell_index(), kdb.Trans()))
layout.write(sys.argv[1])
print("wrote", sys.argv[1])
