#!/bin/sh
# ==========================================================================
# exchange_link_runs.sh    Copies of exchange_link.m for the event runs
# ==========================================================================
#
#   sh model/exchange_link_runs.sh RUN DIR
#
# writes DIR/exchange_link_RUN.m, a copy of model/exchange_link.m with the
# constants of RUN changed as below. The run is then checked like the model
# itself (interface specification, section 6.5):
#
#   rumur --threads 2 --deadlock-detection stuck DIR/exchange_link_RUN.m \
#         --output DIR/exchange_link_RUN.c
#   cc -O2 -mcx16 -o DIR/exchange_link_RUN DIR/exchange_link_RUN.c -lpthread
#   timeout 300 DIR/exchange_link_RUN
#
# RUN             POSITIONS RESET STOP ENABLE RESTART PAUSE DECIDE EVENT
# pause                3      0    0     0       0      1     1    any
# stop                 3      0    1     0       0      0     2    any
# restart              3      0    1     0       1      0     2      1
# enable               3      0    1     1       0      0     2      1
# pair_stop            2      1    1     0       0      1     2    any
# pair_restart         2      1    1     0       1      0     2    any
# pair_restart_p       2      1    0     0       1      1     2    any
# pair_enable          2      1    1     1       0      0     2    any
# pair_enable_p        2      1    0     1       0      1     2    any
# pair_pause           2      1    0     0       0      1     2    any
#
# RESET, STOP, ENABLE, RESTART, PAUSE, DECIDE and EVENT are RESET_EVENTS,
# STOP_EVENTS, ENABLE_EVENTS, RESTART_EVENTS, PAUSE_ROUNDS, DECIDE_EDGES and
# EVENT_POSITION, where "any" is POSITIONS. An enable change and a restart
# need RUN at 0, which STOP or PAUSE provides.

set -e
run=$1
dir=$2
if [ -z "$run" ] || [ -z "$dir" ]; then
  echo "usage: $0 RUN DIR" >&2
  exit 2
fi

case $run in
  pause)           set -- 3 0 0 0 0 1 1 POSITIONS ;;
  stop)            set -- 3 0 1 0 0 0 2 POSITIONS ;;
  restart)         set -- 3 0 1 0 1 0 2 1 ;;
  enable)          set -- 3 0 1 1 0 0 2 1 ;;
  pair_stop)       set -- 2 1 1 0 0 1 2 POSITIONS ;;
  pair_restart)    set -- 2 1 1 0 1 0 2 POSITIONS ;;
  pair_restart_p)  set -- 2 1 0 0 1 1 2 POSITIONS ;;
  pair_enable)     set -- 2 1 1 1 0 0 2 POSITIONS ;;
  pair_enable_p)   set -- 2 1 0 1 0 1 2 POSITIONS ;;
  pair_pause)      set -- 2 1 0 0 0 1 2 POSITIONS ;;
  *) echo "$0: unknown run $run" >&2; exit 2 ;;
esac

src=$(dirname "$0")/exchange_link.m
out=$dir/exchange_link_$run.m
mkdir -p "$dir"
sed -e "s/^  POSITIONS      : [0-9]*;/  POSITIONS      : $1;/" \
    -e "s/^  RESET_EVENTS   : [0-9]*;/  RESET_EVENTS   : $2;/" \
    -e "s/^  STOP_EVENTS    : [0-9]*;/  STOP_EVENTS    : $3;/" \
    -e "s/^  ENABLE_EVENTS  : [0-9]*;/  ENABLE_EVENTS  : $4;/" \
    -e "s/^  RESTART_EVENTS : [0-9]*;/  RESTART_EVENTS : $5;/" \
    -e "s/^  PAUSE_ROUNDS   : [0-9]*;/  PAUSE_ROUNDS   : $6;/" \
    -e "s/^  DECIDE_EDGES   : [0-9]*;/  DECIDE_EDGES   : $7;/" \
    -e "s/^  EVENT_POSITION : [0-9A-Z]*;/  EVENT_POSITION : $8;/" \
    "$src" > "$out"

# Every constant must have been found and set.
for c in "POSITIONS      : $1" "RESET_EVENTS   : $2" "STOP_EVENTS    : $3" \
         "ENABLE_EVENTS  : $4" "RESTART_EVENTS : $5" "PAUSE_ROUNDS   : $6" \
         "DECIDE_EDGES   : $7" "EVENT_POSITION : $8"; do
  if ! grep -q "^  $c;" "$out"; then
    echo "$0: constant not set in $out: $c" >&2
    exit 1
  fi
done
echo "$out"
