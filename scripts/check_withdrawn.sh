#!/usr/bin/env bash
# Fails if a netlist or GDS holds the withdrawn line-store macro
# Usage: scripts/check_withdrawn.sh FILE.v|FILE.gds ...
set -u

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
python=${PYTHON_EXE:-python3}
failed=0

if [ $# -eq 0 ]; then
  echo "check_withdrawn: FAIL, no netlist or GDS given" >&2
  exit 2
fi

for file in "$@"; do
  if [ ! -f "$file" ] || [ ! -r "$file" ]; then
    echo "check_withdrawn: FAIL, $file is missing or unreadable" >&2
    failed=1
    continue
  fi
  if [ ! -s "$file" ]; then
    echo "check_withdrawn: FAIL, $file is empty" >&2
    failed=1
    continue
  fi

  case "$file" in
    *.v|*.v.gz|*.sv)
      if [[ "$file" == *.gz ]]; then
        text() { gzip -dc "$file"; }
      else
        text() { cat "$file"; }
      fi
      if ! text > /dev/null; then
        echo "check_withdrawn: FAIL, $file could not be read" >&2
        failed=1
      elif text | grep -qw "$withdrawn"; then
        echo "check_withdrawn: FAIL, $file names $withdrawn:" >&2
        text | grep -nw "$withdrawn" | head -5 >&2
        failed=1
      else
        echo "check_withdrawn: $file is clean"
      fi
      ;;

    *.gds|*.gds2|*.gds.gz)
      # The structure names are read through KLayout, so a renamed or compressed file is still searched
      cells=$("$python" - "$file" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print(cell.name)
EOF
      )
      status=$?
      if [ $status -ne 0 ] || [ -z "$cells" ]; then
        echo "check_withdrawn: FAIL, $file could not be read as GDS (status $status)" >&2
        failed=1
      elif grep -qx "$withdrawn" <<< "$cells"; then
        echo "check_withdrawn: FAIL, $file holds the structure $withdrawn" >&2
        failed=1
      else
        echo "check_withdrawn: $file is clean ($(wc -l <<< "$cells") structures)"
      fi
      ;;

    *)
      echo "check_withdrawn: FAIL, $file is neither a netlist (.v) nor a GDS (.gds)" >&2
      failed=1
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "check_withdrawn: FAIL" >&2
  exit 1
fi
echo "check_withdrawn: PASS, no file holds $withdrawn"
