#!/bin/sh
# prove.sh SOURCE WORK: induction on the staging unit of SOURCE in the folder WORK, then the same
# proof on a false property, which must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
source=$(cd "$1" && pwd)
mkdir -p "$2"
cd "$2"
cp "$here/stash.sby" "$here/properties.vh" .

# the property goes into a copy of kd_staging, in front of its endmodule
awk -v include='`include "properties.vh"' '{ line[NR] = $0 } $0 == "endmodule" { last = NR }
    END { for (k = 1; k <= NR; k++) { if (k == last) print include; print line[k] } }' \
    "$source/rtl/kd_staging.v" > kd_staging.v
for file in kd_staging_row kd_staging_read kd_staging_pick kd_staging_symbols; do
    cp "$source/rtl/$file.v" .
done

sby -f stash.sby prove
if sby -f stash.sby false_property; then
    echo "FAIL stash proof: the false property was not refuted"
    exit 1
fi
grep -q "Assert failed" stash_false_property/logfile.txt \
    || { echo "FAIL stash proof: the false property's run did not end on a failed assertion"; exit 1; }
echo "PASS stash proof: induction holds, the false property fails"
