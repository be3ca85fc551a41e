# Top final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform's RC table leaves both at zero, which stops the flow's drop
# analysis (PSM-0021) on the top's grid, whose upper straps are there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
