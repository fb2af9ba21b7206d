# Mesh layer resistance

# Give M8 and M9 the extraction rules' sheet resistance, because the platform leaves them at
# zero and the drop analysis of the final report stops on a layer without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
