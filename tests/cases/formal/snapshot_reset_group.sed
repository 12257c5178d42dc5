# a snapshot whose reset load follows snap_group, so a reset clears only the
# selected row group and the other two keep their old row states
s/^      if (rst | (snap_valid \& (snap_group == 2'(g)))) begin$/      if ((rst | snap_valid) \& (snap_group == 2'(g))) begin/
