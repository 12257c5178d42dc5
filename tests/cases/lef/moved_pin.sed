# moves the port shape of res_valid by one routing pitch (0.48 um) along the
# south edge
/^  PIN res_valid$/,/^  END res_valid$/ {
  s/^\( *RECT  *\)1192\.7 0 1192\.9 0\.72 ;$/\11193.18 0 1193.38 0.72 ;/
}
