# SUPPLIES
# Cells added since the grid was built (repair buffers, tie cells) join VDD and VSS here.
global_connect
