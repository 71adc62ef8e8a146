# report: N cells, M SLVT (...) from flow/report.tcl, against limit (percent)
/^report: [0-9]+ cells, [0-9]+ SLVT/ {
  cells = $2
  slvt = $4
  found = 1
}
END {
  if (!found || cells == 0) {
    print "slvt-check: FAIL no cell count in " FILENAME
    exit 1
  }
  share = 100.0 * slvt / cells
  if (share > limit) {
    printf "slvt-check: FAIL %d of %d cells are SLVT (%.1f%%), over %s%%\n", slvt, cells, share, limit
    exit 1
  }
  printf "slvt-check: PASS %d of %d cells are SLVT (%.1f%%), limit %s%%\n", slvt, cells, share, limit
}
