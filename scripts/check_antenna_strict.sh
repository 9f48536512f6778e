#!/usr/bin/env bash
# The stricter form of the kit's antenna deck on a GDS, judged by scripts/antenna_strict.py.
# usage: scripts/check_antenna_strict.sh GDS TOPCELL OUT [DBS]
#   DBS, if given, is "cell=X.odb ..." for scripts/antenna_nets.tcl, which names the cell input
#   and net behind each gate over the bar.
# signoff's antenna check reads the kit's deck, which takes a net as protected when any
# diffusion is on it, even a driver that only a higher metal joins; on a top it also skips the
# nets into a partition, whose abstract has no antenna values. The form given in 'signoff help
# closing' (section ihp-sg13g2) counts only antenna diodes, joined at or below the metal that is
# judged. The deck is written anew from the kit's at each run, and the run fails if the three
# edits do not apply. The top's GDS takes about 20 minutes and 3 GB.
set -uo pipefail
gds=$1
top=$2
out=$3
dbs=${4:-}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "${out}"
# klayout takes relative paths from the GDS's folder
out=$(cd "${out}" && pwd)
test -s "${gds}" || { echo "FAIL  antenna: no GDS ${gds}"; exit 1; }
gds=$(cd "$(dirname "${gds}")" && pwd)/$(basename "${gds}")
test -s "${deck_dir}/antenna.drc" || { echo "FAIL  antenna: no kit deck in ${deck_dir}"; exit 1; }

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '${deck_dir}'|" "${deck_dir}/antenna.drc" > "${out}/strict.drc"
edits=$(diff "${deck_dir}/antenna.drc" "${out}/strict.drc" | grep -c '^>')
if [ "${edits}" -ne 4 ]; then
  echo "FAIL  antenna: the deck took ${edits} edited lines, not 4 (script_dir, two ratio lines, diode flag)"
  exit 1
fi

rm -f "${out}/antenna.lyrdb" "${out}/points.txt"
timeout "${ANTENNA_TIMEOUT:-3600}" klayout -b -r "${out}/strict.drc" -rd input="${gds}" -rd topcell="${top}" \
  -rd report="${out}/antenna.lyrdb" > "${out}/klayout.log" 2>&1
status=$?
if [ "${status}" -ne 0 ]; then
  tail -n 5 "${out}/klayout.log"
  echo "FAIL  antenna: klayout exited with ${status}"
  exit 1
fi
"${PYTHON_EXE:-python3}" "$(dirname "$0")/antenna_strict.py" "${out}/antenna.lyrdb" "${out}/klayout.log" \
  --points "${out}/points.txt" > "${out}/summary.txt"
status=$?
cat "${out}/summary.txt"
if [ -n "${dbs}" ] && [ -s "${out}/points.txt" ]; then
  ANTENNA_POINTS="${out}/points.txt" ANTENNA_DBS="${dbs}" openroad -no_init -exit \
    "$(dirname "$0")/antenna_nets.tcl" > "${out}/nets.log" 2>&1 || echo "  error: the net lookup failed (${out}/nets.log)"
  grep -E '^(gate|looked up)' "${out}/nets.log" | sed 's/^/  /'
fi
exit "${status}"
