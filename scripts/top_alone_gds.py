# ==========================================================================
# top_alone_gds.py : top layout with the quadrant cell left empty
# ==========================================================================

import pya

layout = pya.Layout()
layout.read(in_file)

# The quadrant cell stays as an empty reference, so the placements remain
block_cell = layout.cell(block)
if block_cell is None:
    raise SystemExit("no cell %s in %s" % (block, in_file))
block_cell.prune_subcells()
block_cell.clear_shapes()

layout.write(out_file)
