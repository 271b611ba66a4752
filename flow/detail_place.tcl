# Supplies of the cells that repair inserted
global_connect
