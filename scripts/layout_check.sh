#!/usr/bin/env bash
# =============================================================================
# layout_check.sh  a kit deck on a GDS, with its markers listed by rule
# =============================================================================
#
# layout_check.sh top-metal GDS FOLDER
#   The kit's main deck on its TopVia1, TopMetal1, TopVia2 and TopMetal2
#   tables, recommended rules included (run_drc.py).
# layout_check.sh antenna GDS FOLDER DECK DEF LEF...
#   The stricter run-time copy of the kit's antenna deck (DECK, made by
#   flow/layout_checks.mk), with each marker named by the SRAM under it.
#
# The folder is emptied first. The report must exist and declare every rule
# of the deck that is named here (scripts/drc_report.py). Exit status: 0 with
# no marker, 1 with markers, 2 when the deck or the report fails.
set -u

mode=${1:?mode}
gds=${2:?GDS}
folder=${3:?folder}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$gds" ] || { echo "ERROR: no GDS $gds"; exit 2; }
rm -rf "$folder" && mkdir -p "$folder" || exit 2
folder=$(cd "$folder" && pwd)

case $mode in
  top-metal)
    tables="topvia1 topmetal1 topvia2 topmetal2"
    rules="TV1.a TV1.b TV1.c TV1.d TM1.a TM1.b TV2.a TV2.b TV2.c TV2.d TM2.a TM2.b TM2.bR"
    args=()
    for table in $tables; do args+=(--table "$table"); done
    # run_drc.py exits 1 when it finds a marker; the report judges that.
    "${PYTHON_EXE:?PYTHON_EXE is not set}" "$kit/run_drc.py" --path "$gds" --topcell htd "${args[@]}" \
      --run_dir "$folder" > "$folder/run.log" 2>&1
    status=$?
    if [ $status -gt 1 ]; then tail -n 20 "$folder/run.log"; exit 2; fi
    report="$folder/$(basename "$gds" .gds)_htd_${tables// /_}.lyrdb"
    extra=()
    ;;
  antenna)
    deck=${4:?deck}
    def=${5:?DEF}
    shift 5
    [ -f "$deck" ] || { echo "ERROR: no deck $deck"; exit 2; }
    [ -f "$def" ] || { echo "ERROR: no DEF $def"; exit 2; }
    rules="Ant.a Ant.c"
    for layer in Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; do rules="$rules Ant.b_$layer"; done
    for via in Via1 Via2 Via3 Via4 TopVia1 TopVia2; do rules="$rules Ant.d_$via"; done
    report="$folder/antenna.lyrdb"
    klayout -b -r "$deck" -rd input="$gds" -rd topcell=htd -rd report="$report" \
      -rd threads="${ANTENNA_THREADS:-4}" > "$folder/run.log" 2>&1 || { tail -n 20 "$folder/run.log"; exit 2; }
    extra=(--def "$def")
    for lef in "$@"; do extra+=(--lef "$lef"); done
    ;;
  *)
    echo "ERROR: unknown mode $mode"; exit 2 ;;
esac

expects=()
for rule in $rules; do expects+=(--expect "$rule"); done
python3 "$here/drc_report.py" "$report" "${expects[@]}" "${extra[@]}" > "$folder/report.txt"
status=$?
cat "$folder/report.txt"
exit $status
