# Move the first gain of a dump one cycle earlier, in every lap
NR == FNR {
    if (!cycle && FNR > 2 && match($0, / gain=1:[0-9]+/)) {
        gain = substr($0, RSTART + 1, RLENGTH - 1)
        match($0, /read=[01]/); read = substr($0, RSTART, RLENGTH)
        match($0, /^cycle=[0-9]+/); cycle = substr($0, 7, RLENGTH - 6) + 0
    }
    next
}
$0 ~ "^cycle=" (cycle - 1) " " { sub(/gain=0:0/, gain); sub(/read=[01]/, read) }
$0 ~ "^cycle=" cycle " " { sub(/gain=1:[0-9]+/, "gain=0:0"); sub(/read=[01]/, "read=0") }
{ print }
