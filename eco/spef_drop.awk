# Copies a SPEF without the D_NET sections of the nets named in a list file
#   awk -f spef_drop.awk NETS.txt IN.spef > OUT.spef
#   awk -f spef_drop.awk -v absent=1 NETS.txt IN.spef
#                    prints only the listed nets that have no D_NET section
# NETS.txt holds one net name a line, without escapes. Names in the SPEF are
# compared with their backslashes removed, through its name map.
FNR == NR {
  if ($0 != "") drop[$0] = 1
  next
}
/^\*NAME_MAP/ { in_map = 1; if (!absent) print; next }
in_map && /^\*[0-9]+ / {
  name = $2
  gsub(/\\/, "", name)
  map[$1] = name
  if (!absent) print
  next
}
in_map && !/^\*[0-9]+ / && $0 != "" { in_map = 0 }
/^\*D_NET / {
  name = ($2 in map) ? map[$2] : $2
  gsub(/\\/, "", name)
  skipping = (name in drop)
  if (skipping) found[name] = 1
}
!skipping && !absent { print }
/^\*END/ { skipping = 0 }
END {
  if (absent) for (name in drop) if (!(name in found)) print name
}
