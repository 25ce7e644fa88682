# ------------------------------------------------------------------
# rcx_m6_unraised.awk    raised rules with M6 taken back
# ------------------------------------------------------------------

# Divides coupling and fringe of every M6 wire table by 1.1 again, as a
# raise that skipped one layer would leave them.
/^Metal / {
  metal = $2
  resistance = ($3 == "RESOVER")
}
/^DIST / {
  in_table = 1
  print
  next
}
/^END DIST/ {
  in_table = 0
}
in_table && metal == 6 && !resistance && NF == 4 {
  $2 = sprintf("%.6g", $2 / 1.1)
  $3 = sprintf("%.6g", $3 / 1.1)
}
{
  print
}
