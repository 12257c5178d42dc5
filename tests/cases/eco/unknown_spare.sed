# the first spare cell that the ECO wired is named by a cell that the base
# layout does not hold
0,/^spare /s/^spare \(spare_lane[0-9]*_[0-9]*\)_[0-9]* /spare \1_99 /
