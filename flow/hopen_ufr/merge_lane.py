import pya

# The stock stream-out leaves the lane cell empty, since the lane is a LEF
# abstract in the top's DEF. The lane's own GDS then replaces that cell.
# Cells that both files hold (standard cells and vias) come from the same
# kit layouts, so the lane's copies overwrite the top's unchanged.
layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()
lane = layout.cell(lane_cell)
if lane is None or not lane.is_empty():
    raise SystemExit("merge_lane: %s is missing or not empty in %s" % (lane_cell, top_gds))

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(lane_gds, options)

# CHECKS
lane = layout.cell(lane_cell)
if lane.is_empty():
    raise SystemExit("merge_lane: %s is still empty after reading %s" % (lane_cell, lane_gds))
orphans = [cell.name for cell in layout.top_cells() if cell.name != top.name]
if orphans:
    raise SystemExit("merge_lane: cells outside the top: %s" % " ".join(orphans))
print("merge_lane: %s from %s, %d instances in %s" % (lane_cell, lane_gds, len(list(lane.each_parent_inst())), top.name))
layout.write(out_gds)
