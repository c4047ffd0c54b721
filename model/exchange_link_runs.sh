#!/bin/sh
# ==========================================================================
# exchange_link_runs.sh    Copies of exchange_link.m for the event runs
# ==========================================================================
#
#   sh model/exchange_link_runs.sh RUN DIR [FAULT]
#
# writes DIR/exchange_link_RUN.m, a copy of model/exchange_link.m with the
# constants of RUN changed as below. The run is then checked like the model
# itself, with the Makefile's RUMUR_FLAGS and a limit of 300 s (interface
# specification, section 6.5).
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
#
# A reset together with a pause or a RUN cleared write at three instances
# does not finish within five minutes as one run. It is split by the
# instance of the reset, RESET_POSITION (the digit in the name), and by
# the window of host progress RESET_FROM to RESET_TO in which the reset can
# happen. Host progress counts the row writes done in the pause, and is 0
# before the first pause write or RUN cleared write and 6 after the last
# resume write or the RUN cleared write.
#
# RUN                  POSITIONS RESET STOP PAUSE DECIDE FROM TO
# pause_resetN_before       3      1    0     1     1      0   0
# pause_resetN_pausing      3      1    0     1     1      1   2
# pause_resetN_paused       3      1    0     1     1      3   3
# pause_resetN_resuming     3      1    0     1     1      4   5
# pause_resetN_after        3      1    0     1     1      6   6
# pause_resetN_during       3      1    0     1     1      1   5
# stop_resetN_before        3      1    1     0     2      0   0
# stop_resetN_after         3      1    1     0     2      6   6
#
# The runs without a window (FROM 0, TO 6) keep the reset on EVENT_POSITION.
#
# FAULT writes the copy with one deliberate fault, which the run must report
# as an error:
#
#   live_in_pause   xe_out_live of an initiator at 0 while its RUN is 0
#   no_x2_x8        xw_out_live not held through the decision (X2), and a
#                   withdrawal winning over an acknowledge (X8)
#   keep_offer      an initiator that keeps its request when xe_in_live falls
#   keep_wait       a responder that keeps waiting when xw_in_live falls
#   x9_removed      an initiator that offers while xe_in_ack is still 1
#   stale_start     a START that leaves the roles of the voided boundary
#                   open and neither disarms the responder nor drops its
#                   xw_out_live, so a freed token can be applied again

set -e
run=$1
dir=$2
fault=$3
if [ -z "$run" ] || [ -z "$dir" ]; then
  echo "usage: $0 RUN DIR [FAULT]" >&2
  exit 2
fi

# Instance of the reset in the split runs
instance=$(echo "$run" | sed -n 's/^[a-z]*_reset\([0-2]\)_[a-z]*$/\1/p')
case $run in
  *_reset?_*) [ -n "$instance" ] || { echo "$0: unknown run $run" >&2; exit 2; } ;;
esac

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
  pause_reset?_before) set -- 3 1 0 0 0 1 1 POSITIONS "$instance" 0 0 ;;
  pause_reset?_during) set -- 3 1 0 0 0 1 1 POSITIONS "$instance" 1 5 ;;
  pause_reset?_pausing) set -- 3 1 0 0 0 1 1 POSITIONS "$instance" 1 2 ;;
  pause_reset?_paused) set -- 3 1 0 0 0 1 1 POSITIONS "$instance" 3 3 ;;
  pause_reset?_resuming) set -- 3 1 0 0 0 1 1 POSITIONS "$instance" 4 5 ;;
  pause_reset?_after)  set -- 3 1 0 0 0 1 1 POSITIONS "$instance" 6 6 ;;
  stop_reset?_before)  set -- 3 1 1 0 0 0 2 POSITIONS "$instance" 0 0 ;;
  stop_reset?_after)   set -- 3 1 1 0 0 0 2 POSITIONS "$instance" 6 6 ;;
  *) echo "$0: unknown run $run" >&2; exit 2 ;;
esac

# Reset position and window of the runs above
if [ $# -eq 8 ]; then
  set -- "$@" EVENT_POSITION 0 "2*POSITIONS"
fi

src=$(dirname "$0")/exchange_link.m
if [ -n "$fault" ]; then
  out=$dir/exchange_link_${run}_$fault.m
else
  out=$dir/exchange_link_$run.m
fi
mkdir -p "$dir"
sed -e "s/^  POSITIONS      : [0-9]*;/  POSITIONS      : $1;/" \
    -e "s/^  RESET_EVENTS   : [0-9]*;/  RESET_EVENTS   : $2;/" \
    -e "s/^  STOP_EVENTS    : [0-9]*;/  STOP_EVENTS    : $3;/" \
    -e "s/^  ENABLE_EVENTS  : [0-9]*;/  ENABLE_EVENTS  : $4;/" \
    -e "s/^  RESTART_EVENTS : [0-9]*;/  RESTART_EVENTS : $5;/" \
    -e "s/^  PAUSE_ROUNDS   : [0-9]*;/  PAUSE_ROUNDS   : $6;/" \
    -e "s/^  DECIDE_EDGES   : [0-9]*;/  DECIDE_EDGES   : $7;/" \
    -e "s/^  EVENT_POSITION : [0-9A-Z]*;/  EVENT_POSITION : $8;/" \
    -e "s/^  RESET_POSITION : [0-9A-Z_]*;/  RESET_POSITION : $9;/" \
    -e "s/^  RESET_FROM     : [0-9]*;/  RESET_FROM     : ${10};/" \
    -e "s/^  RESET_TO       : [0-9A-Z*]*;/  RESET_TO       : ${11};/" \
    "$src" > "$out"

# Every constant must have been found and set.
for c in "POSITIONS      : $1" "RESET_EVENTS   : $2" "STOP_EVENTS    : $3" \
         "ENABLE_EVENTS  : $4" "RESTART_EVENTS : $5" "PAUSE_ROUNDS   : $6" \
         "DECIDE_EDGES   : $7" "EVENT_POSITION : $8" "RESET_POSITION : $9" \
         "RESET_FROM     : ${10}" "RESET_TO       : ${11}"; do
  if ! grep -qF "  $c;" "$out"; then
    echo "$0: constant not set in $out: $c" >&2
    exit 1
  fi
done

# Deliberate faults
case $fault in
  "") ;;
  live_in_pause)
    old='(cur.east_enable \& cur.chain.phase != CHAIN_IDLE) | n\[i\].east_open'
    new='(cur.east_enable \& cur.run \& cur.chain.phase != CHAIN_IDLE) | n[i].east_open'
    sed -i -e "s/$old/$new/" "$out"
    marks='cur.east_enable & cur.run & cur.chain.phase' ;;
  no_x2_x8)
    sed -i -e 's/^\( *n\[i\].xw_out_live := .*\)) |$/\1);/' \
           -e '/^ *n\[i\].west_state = WEST_DECIDE | n\[i\].west_state = WEST_ACK;$/d' \
           -e 's/^    if cur.xe_in_ack then$/    if cur.xe_in_ack \& cur.xe_in_live then/' "$out"
    marks='(cur.armed & cur.xw_in_req)));
    if cur.xe_in_ack & cur.xe_in_live then' ;;
  keep_offer)
    sed -i -e 's/^    elsif !cur.xe_in_live then$/    elsif false then/' "$out"
    marks='    elsif false then' ;;
  keep_wait)
    sed -i -e 's/^    elsif !cur.xw_in_live then$/    elsif false then/' "$out"
    marks='    elsif false then' ;;
  x9_removed)
    sed -i -e 's/^      elsif !cur.xe_in_ack then$/      else/' "$out"
    marks='      else
        n[i].east_state    := EAST_OFFER;' ;;
  stale_start)
    sed -i -e 's/^  epoch_void   := cur\.epoch_state = .*;$/  epoch_void   := false;/' \
           -e 's/^  west_restart := cur\.restart;$/  west_restart := false;/' "$out"
    marks='  epoch_void   := false;
  west_restart := false;' ;;
  *) echo "$0: unknown fault $fault" >&2; exit 2 ;;
esac
if [ -n "$fault" ]; then
  echo "$marks" | while IFS= read -r line; do
    if ! grep -qF -- "$line" "$out"; then
      echo "$0: fault $fault not written into $out" >&2
      exit 1
    fi
  done
fi
echo "$out"
