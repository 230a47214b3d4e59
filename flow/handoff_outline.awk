# DIE AREA AS THE L
$1 == "DIEAREA" {
    printf "DIEAREA ( %d %d ) ( %d %d ) ( %d %d ) ( %d %d ) ( %d %d ) ( %d %d ) ;\n", \
        x0, y0, x1, y0, x1, notch_y, notch_x, notch_y, notch_x, y1, x0, y1
    changed = 1
    next
}

# The blockages mark the floorplan's keep-outs and have no layout of their own.
$1 == "BLOCKAGES" { skipping = 1; next }
skipping && $1 == "END" && $2 == "BLOCKAGES" { skipping = 0; next }
skipping { next }

{ print }

END {
    if (!changed) {
        print "handoff outline: no DIEAREA line" > "/dev/stderr"
        exit 1
    }
}
