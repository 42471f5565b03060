#!/bin/sh
# ECO route in rounds. Each round runs eco/scripts/route.py in a new session from the same placed database
# (ECO_PLACE_DB). When the router leaves violations, route.py writes no database and lists the held nets that the
# violations name; the next round releases them as well (their wires destroyed, routed with the changed nets). At
# most three rounds. The environment is route.py's; ECO_ROUTE_DB exists at the end only if a round routed clean.
set -u
work=$(dirname "$ECO_ROUTE_DB")
released=$work/released_nets.txt
offenders=$work/route_offenders.txt
rm -f "$released"
round=1
while :; do
  rm -f "$offenders" "$ECO_ROUTE_DB"
  echo "eco route: round $round"
  ECO_RELEASED_NETS=$released ECO_ROUTE_OFFENDERS=$offenders \
    openroad -python -no_init -no_splash -exit eco/scripts/route.py 2>&1
  if [ -f "$ECO_ROUTE_DB" ]; then
    echo "eco route: done in round $round"
    exit 0
  fi
  if [ ! -s "$offenders" ] || [ "$round" -ge 3 ]; then
    echo "eco route: failed in round $round"
    exit 1
  fi
  cat "$offenders" >> "$released"
  sort -u -o "$released" "$released"
  round=$((round + 1))
done
