# Cells added by buffering and repair join the supply nets here, so every database saved from placement on is complete.
global_connect
