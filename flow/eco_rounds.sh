#!/bin/bash
# ------------------------------------------------------------------
#  eco_rounds.sh    repair rounds on the routed database
# ------------------------------------------------------------------

# Run by make from the repository root with ECO_ORFS (the flow's make
# command), ECO_RESULTS and ECO_LOGS (its results and log folders),
# ECO_ROUNDS, ECO_TARGET, ECO_RECORD and ECO_ACCEPT set. Starts from
# 5_route.odb and 5_route.sdc in the results folder.
set -u

results=$ECO_RESULTS
logs=$ECO_LOGS
target=$ECO_TARGET
record=$ECO_RECORD
rounds=$ECO_ROUNDS

rm -f "$target" "$target.tmp" "$record" "$results"/5_4_eco.rounds "$results"/5_4_eco_*.state

fail() {
    echo "FAIL eco: $*" >&2
    exit 1
}

# One session in the flow's environment, given its log name, its script
# and its settings. Prints the summary lines of its log.
session() {
    local stem=$1 script=$2
    shift 2
    env "$@" $ECO_ORFS run RUN_SCRIPT=$PWD/flow/$script RUN_LOG_NAME_STEM=$stem > /dev/null
    local status=$?
    grep -h "^eco \|^hold_fast: \|^FAIL\|^\[ERROR" "$logs/$stem.log"
    return $status
}

# The round's misses, one a line, from the route step's figures and the
# fast corner's hold. Unreadable figures fail the stage.
judge() {
    local stem=5_4_eco_$1
    awk '
        $1 ~ /^(setup|hold|slew|cap|fanout|router|antenna)$/ && !($1 in seen) { seen[$1] = 1; figures++ }
        ($1 == "setup" || $1 == "hold") && $2 < 0 { printf "%s %.3f ns\n", $1, $2 }
        $1 ~ /^(slew|cap|fanout)$/ && $2 > 0     { printf "%s %d pins\n", $1, $2 }
        $1 == "router" && $2 > 0                  { printf "router %d violations\n", $2 }
        $1 == "antenna" && $2 > 0                 { printf "antenna %d nets\n", $2 }
        $1 == "pin"                               { printf "  %s %s\n", $2, $3 }
        END { if (figures != 7) exit 1 }
    ' "$results/$stem.state" || fail "figures of round $1 not read ($results/$stem.state)"
    awk '
        $1 == "hold_fast:" && $2 == "report" {
            if ($5 < 0) printf "fast hold %s %.3f ns\n", $3, $5
            if ($3 == "worst") worst = 1
            groups++
        }
        END { if (!worst || groups < 2) exit 1 }
    ' "$logs/${stem}_check.log" || fail "fast hold of round $1 not read ($logs/${stem}_check.log)"
}

# One line a judged round: its number, router and antenna violations,
# pins over a limit, and its worst setup or hold slack at any corner
score() {
    local stem=5_4_eco_$1
    {
        cat "$results/$stem.state"
        awk '$1 == "hold_fast:" && $2 == "report" { print "fast", $5 }' "$logs/${stem}_check.log"
    } | awk -v round=$1 '
        BEGIN { worst = 1e9 }
        $1 == "router" || $1 == "antenna"                 { wiring += $2 }
        $1 ~ /^(slew|cap|fanout)$/                        { pins += $2 }
        $1 ~ /^(setup|hold|fast)$/ && $2 < worst          { worst = $2 }
        END { print round, wiring + 0, pins + 0, worst }
    '
}

# ------------------------------------------------------------------
#  Rounds
# ------------------------------------------------------------------

# Each step is a session of its own, since a session reads one
# database only (ORD-0047). The cut holds are repaired and judged in
# the fast corner's own session.
input=5_route.odb
for round in $(seq 1 "$rounds"); do
    stem=5_4_eco_$round
    session ${stem}_repair eco.tcl ECO_STEP=repair ECO_ROUND=$round \
        ECO_INPUT=$input ECO_OUTPUT=${stem}_repair.odb \
        || fail "repair step of round $round ($logs/${stem}_repair.log)"
    # HOLD_EXTRACTED=1 repairs the fast corner's hold on the extraction
    # of the round's routed input, which the repair step wrote
    hold_spef=
    if [ "${HOLD_EXTRACTED:-0}" = 1 ]; then
        hold_spef=$results/${stem}_repair.spef
        [ -s "$hold_spef" ] || fail "no extraction $hold_spef for the fast hold repair"
    fi
    session ${stem}_hold hold_fast.tcl \
        HOLD_DB=$results/${stem}_repair.odb HOLD_OUTPUT=$results/${stem}_hold.odb HOLD_MARGIN=0.1 \
        HOLD_SPEF=$hold_spef \
        || fail "fast hold repair of round $round ($logs/${stem}_hold.log)"
    session ${stem}_route eco.tcl ECO_STEP=route ECO_ROUND=$round \
        ECO_INPUT=${stem}_hold.odb ECO_OUTPUT=$stem.odb \
        || fail "route step of round $round ($logs/${stem}_route.log)"
    session ${stem}_check hold_fast.tcl \
        HOLD_DB=$results/$stem.odb HOLD_SPEF=$results/$stem.spef \
        || fail "fast hold check of round $round ($logs/${stem}_check.log)"

    misses=$(judge $round) || exit 1
    if [ -z "$misses" ]; then
        echo "eco round $round: nothing over"
        cp "$results/$stem.odb" "$target.tmp" && mv "$target.tmp" "$target" || fail "$target not written"
        exit 0
    fi
    echo "eco round $round: over"
    echo "$misses" | sed 's/^/    /'
    score $round >> "$results/5_4_eco.rounds"
    input=$stem.odb
done

# ------------------------------------------------------------------
#  Misses after the last round
# ------------------------------------------------------------------

# ECO_ACCEPT=<reason> carries the best round on to the final stages
# with its misses, and records it beside the database. It is meant only
# for a miss that three different attempts have failed to close and
# that stands in signoff/pending. The best round has the fewest router
# and antenna violations, then the fewest pins over a limit, then the
# largest worst slack.
if [ -z "${ECO_ACCEPT:-}" ]; then
    fail "misses remain after $rounds rounds (round $rounds above); no database written"
fi
best=$(sort -k2,2n -k3,3n -k4,4gr "$results/5_4_eco.rounds" | head -1 | cut -d' ' -f1)
[ -n "$best" ] || fail "no judged round to accept"
{
    echo "# Written by flow/eco_rounds.sh: repair stage accepted with misses"
    echo "reason  $ECO_ACCEPT"
    echo "rounds  $rounds"
    echo "taken   round $best ($results/5_4_eco_$best.odb)"
    judge $best | sed 's/^/over    /'
} > "$record"
cp "$results/5_4_eco_$best.odb" "$target.tmp" && mv "$target.tmp" "$target" || fail "$target not written"
echo "eco: ECO_ACCEPT carries round $best on with its misses ($record)"
cat "$record"
