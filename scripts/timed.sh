#!/bin/sh
# Run a command and add a row with its wall time and CPU time (user and system, its children included) to a
# table; the command's exit status is kept. A row that cannot be written fails the command.
#   timed.sh TABLE PART COMMAND [ARGUMENT...]
set -u
[ $# -ge 3 ] || { echo "usage: timed.sh TABLE PART COMMAND [ARGUMENT...]" >&2; exit 2; }
table=$1; part=$2; shift 2
[ -x /usr/bin/time ] || { echo "timed.sh: /usr/bin/time is missing" >&2; exit 2; }
mkdir -p "$(dirname "$table")"
sample=$(mktemp "$table.XXXXXX")
/usr/bin/time -f "%e %U %S" -o "$sample" "$@"; status=$?
# GNU time puts a line on a non-zero exit before its figures; the figures are on the last line
set -- $(tail -n 1 "$sample"); rm -f "$sample"
if [ $# -ne 3 ]; then echo "timed.sh: no time figures for $part" >&2; exit 2; fi
cpu=$(echo "$2 + $3" | bc)
printf '%s\t%s\t%s\t%s\n' "$part" "$1" "$cpu" "$status" >> "$table"
exit $status
