# ============================================================================
# slice_abstract.tcl : interim slice LEF from its floorplan
# ============================================================================

# Serves the top's floorplan until the slice flow writes its own abstract.
# The outline, pins and supply straps are the slice's floorplan's own.
read_db $::env(SLICE_FLOORPLAN)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_ABSTRACT)
