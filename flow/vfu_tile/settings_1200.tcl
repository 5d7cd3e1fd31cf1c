# floorplan: the outline frozen at RTL freeze, so that the grade drops into the same column
set core_size {102.924 51.300}
