/internal_power *\(/ { skip = 1; depth = 0 }
skip {
    opened = gsub(/\{/, "{")
    closed = gsub(/\}/, "}")
    depth += opened - closed
    if (depth <= 0 && opened + closed > 0) skip = 0
    next
}
/^[ \t]*cell_leakage_power/ { next }
{ print }
