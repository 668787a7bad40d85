#!/usr/bin/env bash
# the routed design has no router violation and no negative slack at any corner of any mode, both
# speed grades included, unless signoff/pending lists the item under its key
set -u
flow=${FLOW_DIR:-build/flow}
pending=${PENDING:-signoff/pending}
passed=0
failed=0

listed() {
  [ -f "$pending" ] && grep -qE "^$1[[:space:]]" "$pending"
}

judge() {
  local key=$1
  local good=$2
  local text=$3
  if [ "$good" = yes ]; then
    echo "PASS $key: $text"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "PENDING $key: $text"
    passed=$((passed + 1))
  else
    echo "FAIL $key: $text"
    failed=$((failed + 1))
  fi
}

# router violations
drc=$flow/route/drc.rpt
if [ ! -f "$drc" ]; then
  judge router_drc no "no router report at $drc"
else
  count=$(grep -c '^violation type' "$drc")
  judge router_drc "$([ "$count" -eq 0 ] && echo yes || echo no)" "$count violations after detailed routing"
fi

# slack per mode and corner, both speed grades and shift
for mode in func func_6400 shift; do
  for corner in ss tt ff; do
    summary=$flow/final/reports/${mode}_$corner/summary.rpt
    for kind in setup hold; do
      key=final_${kind}_${mode}_$corner
      if [ ! -f "$summary" ]; then
        judge "$key" no "no report at $summary"
        continue
      fi
      value=$(awk -v name="${kind}_wns_ps" '$1 == name { print $2 }' "$summary")
      if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        judge "$key" no "no ${kind}_wns_ps figure in $summary"
        continue
      fi
      judge "$key" "$(awk -v v="$value" 'BEGIN { print (v >= 0) ? "yes" : "no" }')" "worst slack $value ps"
    done
  done
done

# slew, capacitance and fanout limits at every corner of every mode
for mode in func func_6400 shift; do
  for corner in ss tt ff; do
    report=$flow/final/reports/${mode}_$corner/electrical.rpt
    key=electrical_${mode}_$corner
    if [ ! -f "$report" ]; then
      judge "$key" no "no report at $report"
      continue
    fi
    count=$(grep -c 'VIOLATED' "$report")
    worst=$(grep -m 1 'VIOLATED' "$report" | awk '{ print $1, $3 " over " $2 }')
    judge "$key" "$([ "$count" -eq 0 ] && echo yes || echo no)" "$count pins over a slew, capacitance or fanout limit${worst:+, first $worst}"
  done
done

# hold cells of each grade against each budget row and the share of the cell area
# The rows are compared here as well as by the report's own over line, and a report without its
# rows or of another mode fails.
for grade in func func_6400; do
  holds=$flow/final/reports/${grade}_ff/hold_cells.rpt
  key=hold_budget_$grade
  if [ ! -f "$holds" ]; then
    judge "$key" no "no report at $holds"
    continue
  fi
  share=$(awk '$1 == "hold_area_pct" { print $2 }' "$holds")
  area=$(awk '$1 == "hold_area_um2" { print $2 }' "$holds")
  rows=$(awk '/^hold cells by budget row/ { inside = 1; next } /^$/ { inside = 0 }
    inside && $(NF - 2) ~ /^[0-9]+$/ && $(NF - 1) ~ /^[0-9.]+$/ && $NF ~ /^[0-9.]+$/ { print }' "$holds")
  over_rows=$(echo "$rows" | awk 'NF && $(NF - 1) > $NF {
    name = $1; for (i = 2; i <= NF - 3; i++) name = name " " $i
    printf "%s%s %s um2 over %s", (count++ ? "; " : ""), name, $(NF - 1), $NF }')
  if ! head -n 1 "$holds" | grep -q "^hold cells of $grade against shift"; then
    judge "$key" no "$holds is not the hold-cell report of $grade"
  elif ! [[ "$share" =~ ^[0-9.]+$ && "$area" =~ ^[0-9.]+$ ]]; then
    judge "$key" no "no hold_area_pct or hold_area_um2 figure in $holds"
  elif [ "$(echo "$rows" | grep -c .)" -lt 6 ] || ! echo "$rows" | grep -q '^total '; then
    judge "$key" no "the five budget rows and their total are not all in $holds"
  elif grep -q '^over:' "$holds"; then
    judge "$key" no "$(grep '^over:' "$holds" | cut -c1-200)"
  elif [ -n "$over_rows" ]; then
    judge "$key" no "rows over their budget: $over_rows"
  else
    judge "$key" yes "$area um2 of hold cells, $share% of the cell area, every row within its budget"
  fi
done

# spare cells, all placed, tied and open
spares=$flow/final/reports/func_ff/spares.rpt
if [ ! -f "$spares" ]; then
  judge spare_cells no "no report at $spares"
else
  line=$(awk '$1 == "spare_cells" && $3 == "planned"' "$spares")
  found=$(echo "$line" | awk '{ print $2 }')
  planned=$(echo "$line" | awk '{ print $4 }')
  area=$(awk '$1 == "spare_area_um2" { print $2 }' "$spares")
  if ! [[ "$found" =~ ^[0-9]+$ && "$planned" =~ ^[0-9]+$ && "$area" =~ ^[0-9.]+$ ]]; then
    judge spare_cells no "no spare_cells or spare_area_um2 figure in $spares"
  elif grep -qE '^(spare_problem|over:)' "$spares"; then
    judge spare_cells no "$(grep -E '^(spare_problem|over:)' "$spares" | head -n 3 | tr '\n' ' ')"
  else
    judge spare_cells "$([ "$found" -eq "$planned" ] && [ "$found" -gt 0 ] && echo yes || echo no)" "$found of $planned spare cells, $area um2"
  fi
fi

# SLVT cells of the final database against the specification's share
slvt=$flow/final/reports/func_ff/slvt.rpt
limit=$(awk '$1 == "set" && $2 == "finish(slvt_limit)" { print $3 }' flow/backend_settings.tcl)
if [ ! -f "$slvt" ]; then
  judge slvt_share no "no report at $slvt"
else
  share=$(awk '$1 == "slvt_pct" { print $2 }' "$slvt")
  cells=$(awk '$1 ~ /^cells_/ { total += $2 } END { print total + 0 }' "$slvt")
  if ! [[ "$share" =~ ^[0-9]+(\.[0-9]+)?$ && "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    judge slvt_share no "no slvt_pct figure in $slvt, or no finish(slvt_limit) in flow/backend_settings.tcl"
  elif grep -q '^over:' "$slvt"; then
    judge slvt_share no "$(grep '^over:' "$slvt" | cut -c1-200)"
  else
    judge slvt_share "$(awk -v v="$share" -v l="$limit" 'BEGIN { print (v <= l) ? "yes" : "no" }')" "SLVT cells are $share% of $cells cells, limit $limit%"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
