#!/bin/sh
set -eu
if [ $# -ne 2 ]; then
  echo "usage: signoff_timing_bad.sh SIGNOFF_OUT BAD_DIR" >&2
  exit 2
fi
good=$(cd "$1" && pwd)
bad=$2

# LINKED COPIES
for case in missing unparsed truncated; do
  rm -rf "$bad/$case"
  mkdir -p "$bad/$case"
  ln -s "$good/report.json" "$bad/$case/report.json"
  ln -s "$good/layout" "$bad/$case/layout"
  for mode in func shift capture mbist; do
    for corner in SS TT FF; do
      mkdir -p "$bad/$case/timing/$mode/$corner"
      for file in setup.rpt hold.rpt sta.log sta.tsv; do
        ln -s "$good/timing/$mode/$corner/$file" "$bad/$case/timing/$mode/$corner/$file"
      done
    done
  done
done

# FAULTS
rm "$bad/missing/timing/mbist/TT/hold.rpt"

rm "$bad/unparsed/timing/func/SS/setup.rpt"
sed '0,/library setup time/s//library setup margin/' "$good/timing/func/SS/setup.rpt" \
  > "$bad/unparsed/timing/func/SS/setup.rpt"

rm "$bad/truncated/timing/shift/FF/sta.tsv"
head -n 20000 "$good/timing/shift/FF/sta.tsv" > "$bad/truncated/timing/shift/FF/sta.tsv"
