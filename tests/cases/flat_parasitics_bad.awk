# ------------------------------------------------------------------
# flat_parasitics_bad.awk   Partition SPEF without its res_valid net
# ------------------------------------------------------------------

/^\*D_NET / {
    inside = 1
    dropped = 0
    block = ""
}

inside {
    block = block $0 "\n"
    if ($1 == "*P" && $2 == "res_valid") {
        dropped = 1
    }
    if ($1 == "*END") {
        if (!dropped) {
            printf "%s", block
        }
        inside = 0
    }
    next
}

{ print }
