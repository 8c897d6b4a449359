#!/usr/bin/env bash
#==============================================================================
# with_misses.sh  Crossing check against the listed crossings
#==============================================================================
# A crossing listed in known_crossings.txt is expected, with the reason
# given there. The step fails on any other crossing, on a listed one that
# is gone, and on a check that ends without its verdict line.
set -u
here=$(cd "$(dirname "$0")" && pwd)
list=$here/known_crossings.txt
size=${1:-full}

output=$("$here/run.sh" "$size" 2>&1)
echo "$output"
echo "$output" | grep -qE '^RDC (PASS|FAIL)' || { echo "crossings: no verdict line"; exit 1; }

found=$(echo "$output" | sed -n 's/^RDC CROSSING \([^ ]*\) -> \([^ ]*\) .*/\1 -> \2/p' | sort -u)
listed=$(grep -v '^#' "$list" | awk 'NF {print $1, $2, $3}' | sort -u)

unexpected=$(comm -23 <(echo "$found" | sed '/^$/d') <(echo "$listed" | sed '/^$/d'))
gone=$(comm -13 <(echo "$found" | sed '/^$/d') <(echo "$listed" | sed '/^$/d'))

while IFS= read -r line; do [ -n "$line" ] && echo "crossings: unexpected $line"; done <<< "$unexpected"
while IFS= read -r line; do [ -n "$line" ] && echo "crossings: listed $line is gone; take it off the list"; done <<< "$gone"
echo "crossings: $(echo "$listed" | sed '/^$/d' | wc -l) listed, $(echo "$found" | sed '/^$/d' | wc -l) found ($size)"
[ -z "$unexpected" ] && [ -z "$gone" ]
