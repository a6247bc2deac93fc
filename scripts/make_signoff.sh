#!/bin/bash
# Steps of make signoff, in groups that run side by side once their inputs stand. Every step runs
# whatever another one gave, each group writes its own log, and the exit status is 1 if any step failed.
set -u
# every step's make sets its own level and build folder, not those that make signoff exported
unset LEVEL TOP BUILD RTL_FILES MACROS HARD_BLOCKS SDC_FUNC SDC_SHIFT HARD_SUFFIX RCX_RULES KIT_UPDATED
# Each sign-off records its figures in runs/signoff.csv, which is committed from this run, because a
# rebuild moves them and the record check compares the next run with the file.
# Up to three groups run at once on 15 cores: sign-off of a block takes four, that of the
# top six, beside a flow run of four (eight in detailed routing).
block_cores=4
top_cores=6
logs=build/signoff_logs
mkdir -p "$logs"

group() {
  local name=$1
  shift
  local failed=0
  for step in "$@"; do
    echo "== $(date +%H:%M:%S) $step"
    if ! bash -c "$step"; then
      echo "== failed: $step"
      failed=1
    fi
  done > "$logs/$name.log" 2>&1
  grep '^== ' "$logs/$name.log" | sed "s/^/$name /"
  return $failed
}

status=0
wait_all() {
  for job in "$@"; do
    wait "$job" || status=1
  done
}

# the engine first, since the top and both ECOs read its views
group engine "make finish views LEVEL=pic_engine BUILD=build/pic_engine" || status=1

# the engine's sign-off and checks, the top's build, and the engine's ECO under the kit update
group engine_signoff \
  "signoff run signoff/pic_engine.toml --record -j $block_cores" \
  "make check_final LEVEL=pic_engine BUILD=build/pic_engine" \
  "make check_skew_buffers LEVEL=pic_engine BUILD=build/pic_engine" \
  "make four_state LEVEL=pic_engine BUILD=build/pic_engine FOUR_STATE_NETLIST=build/pic_engine/6_final.v" \
  "make scan_shift LEVEL=pic_engine BUILD=build/pic_engine" &
engine_signoff=$!
group top "make finish LEVEL=pic_top BUILD=build/pic_top" &
top=$!
group engine_eco \
  "make kit_update check_kit_update" \
  "make eco LEVEL=pic_engine" \
  "signoff run signoff/pic_engine_eco.toml --record -j $block_cores" \
  "make check_eco LEVEL=pic_engine" &
engine_eco=$!
wait_all $top $engine_eco

# the top's sign-off and checks, and its ECO on the ECO'd engine
group top_signoff \
  "signoff run signoff/pic_top.toml --record -j $top_cores" \
  "make check_final LEVEL=pic_top BUILD=build/pic_top" \
  "make pin_order LEVEL=pic_top BUILD=build/pic_top" \
  "make check_skew_buffers LEVEL=pic_top BUILD=build/pic_top" \
  "make hold_buffers LEVEL=pic_top BUILD=build/pic_top" \
  "make update_latency LEVEL=pic_top" \
  "make check_latency LEVEL=pic_top" \
  "make four_state LEVEL=pic_top BUILD=build/pic_top FOUR_STATE_NETLIST=build/pic_top/6_final.v FOUR_STATE_BLOCKS=build/pic_engine/6_final.v" \
  "make scan_shift LEVEL=pic_top BUILD=build/pic_top" \
  "make flat_timing" &
top_signoff=$!
group top_eco \
  "make eco LEVEL=pic_top" \
  "signoff run signoff/pic_top_eco.toml --record -j $top_cores" \
  "make check_eco LEVEL=pic_top" \
  "make check_skew_buffers LEVEL=pic_top BUILD=build/pic_top_eco HARD_SUFFIX=_eco" \
  "make flat_timing_eco" &
top_eco=$!
wait_all $engine_signoff $top_signoff $top_eco

# IR shares of both levels together, and the hand-off views
group final \
  "make check_ir" \
  "make check_ir SIGNOFF_ENGINE=build/signoff/pic_engine_eco SIGNOFF_TOP=build/signoff/pic_top_eco" \
  "make handoff" || status=1

exit $status
