# ============================================================================
# cell_summary.awk : cell counts, area and VT split of a netlist
# ============================================================================

# Lines of report_cell_usage -flat hold count, area and cell
$3 ~ /_ASAP7_75t_|^fakeram|^dds_/ {
    c = $1; a = $2; n = $3; tot += c; area += a
    if (n !~ /_ASAP7_75t_/) { mac += c; maca += a; next }
    if (n ~ /^(DFF|SDF|ASYNC_DFF)/) ff += c
    else if (n ~ /^(DHL|DLL)/) lat += c
    else if (n ~ /^ICG/) icg += c
    else if (n ~ /^(BUF|HB)/) buf += c
    else if (n ~ /^(INV|CKINV)/) inv += c
    if (n ~ /_R$/) r += c; else if (n ~ /_L$/) l += c; else other += c
}

# Summary
END {
    printf "cells %d (standard %d, macros %d)\n", tot, tot - mac, mac
    printf "flops %d, latches %d, clock gates %d\n", ff, lat, icg
    printf "buffers %d, inverters %d\n", buf, inv
    printf "area %.1f um2 (standard cells %.1f, macros %.1f)\n", area, area - maca, maca
    printf "RVT %d, LVT %d, other %d\n", r, l, other
}
