# Power mesh resistance for the final report

# Give M8 and M9 the resistance of the extraction rules. The platform leaves
# them without one, and the final report's drop analysis stops on the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
