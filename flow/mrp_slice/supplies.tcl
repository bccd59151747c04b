# Supplies of the cells that repair added
global_connect
