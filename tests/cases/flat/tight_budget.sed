# Cuts the functional input budget of the llr ports to 0.5 ns, below the top
# side of their worst paths in both products with extraction or placement
# estimates.
/^name = "llr_\*"$/ {
  n
  /^modes = \["func"\]$/ {
    n
    s/^input_ns = \[0\.0, [0-9.]*\]$/input_ns = [0.0, 0.5]/
  }
}
