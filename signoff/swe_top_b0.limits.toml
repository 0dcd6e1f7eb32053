# B0 stepping of swe_top: the A0 limits, and a metal-only change on the A0 database.
include = "signoff/swe_top.limits.toml"

[[goal]]
figure = "cells_added"             # B0 uses placed spare cells only
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
