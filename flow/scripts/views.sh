#!/usr/bin/env bash
# Hand-off views
set -euo pipefail

results=$1
signoff=$2
views=$3
: "${FLOW_HOME:?}" "${CHINOOK_VIEWS:?}"
threads=${NUM_CORES:-4}
root=$(pwd)
database=$results/6_final.odb

# check that sign-off judged this database and GDS
# The copied report, extraction and parasitics are only true of the files
# that sign-off read, so a sign-off run of another variant stops the target.
echo "views: $results against the sign-off run in $signoff"
for file in "$database" "$results/6_final.gds" "$signoff/report.json"; do
  test -s "$file" || { echo "views: $file is missing"; exit 1; }
done
python3 - "$signoff/report.json" "$database" "$results/6_final.gds" <<'EOF'
import hashlib, json, os, sys

inputs = json.load(open(sys.argv[1]))["inputs"]
for path in sys.argv[2:]:
    judged = {digest for name, digest in inputs.items()
              if os.path.realpath(name) == os.path.realpath(path)}
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in judged:
        sys.exit(f"views: sign-off did not judge this {os.path.basename(path)}")
    print(f"views: {path} is the one sign-off judged")
EOF

rm -rf "$views"
mkdir -p "$views/lvs" "$views/logs"

# copy the layout and what sign-off wrote of it
cp "$results/6_final.gds" "$views/chinook.gds"
cp "$signoff"/lvs/*.ext "$views/lvs/"
cp "$signoff/layout/final.pg.v" "$views/chinook.pg.v"
cp "$signoff/report.json" "$views/chinook_signoff.json"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  cp "$signoff/parasitics/$corner.spef" "$views/chinook_$corner.spef"
done
echo "views: copied the GDS, the extraction, the sign-off report and three SPEF files"

# run one session of write_views.tcl
write_views() {
  local log=$views/logs/$1.log
  shift
  echo "views: writing $(basename "$log" .log)"
  if ! env "$@" CHINOOK_DB="$database" CHINOOK_VIEW_DIR="$views" CHINOOK_ROOT="$root" \
      openroad -no_init -no_splash -exit -threads "$threads" flow/scripts/write_views.tcl > "$log" 2>&1 \
      || ! grep -q "^write_views: done" "$log" || grep -q "^\[ERROR" "$log"; then
    echo "views: $log ends in an error"
    tail -5 "$log"
    exit 1
  fi
}

# write the abstract, the netlist and the constraints of each mode
write_views layout CHINOOK_VIEW_STEP=layout
for mode in func shift mbist; do
  write_views "$mode" CHINOOK_VIEW_STEP="mode=$mode"
done

# write the timing model of each corner on its own extraction
for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
  write_views "${corner#*:}" CHINOOK_VIEW_STEP=corner CHINOOK_CORNER="${corner%%:*}" \
    CHINOOK_CORNER_NAME="${corner#*:}" CHINOOK_SDC=flow/sdc/chinook_func.sdc \
    CHINOOK_SPEF="$views/chinook_${corner#*:}.spef" CHINOOK_VIEWS="$CHINOOK_VIEWS" FLOW_HOME="$FLOW_HOME"
done

# list every file with its size and digest
(
  cd "$views"
  printf "file\tbytes\tsha256\n"
  find . -type f ! -name "manifest.tsv*" | sed 's|^\./||' | sort | while read -r file; do
    printf "%s\t%s\t%s\n" "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
) > "$views/manifest.tsv.part"
mv "$views/manifest.tsv.part" "$views/manifest.tsv"
echo "views: $(($(wc -l < "$views/manifest.tsv") - 1)) files listed in $views/manifest.tsv"
