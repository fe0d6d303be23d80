# Skew limits of the flat clock reports (plan, Clock budgets): 0.8 ns within
# each domain and at crossings. A partition's two clock pins may be reached
# up to 0.15 ns apart, so its own skew stays within 0.65 ns: within each
# domain inside a partition wherever it is measured, and at its crossings
# when it is linked alone. A partition's crossings in the top's flat run
# hold the pins' difference too, and keep 0.8 ns.
set block_skew_limit 0.8
set partition_skew_limit 0.65

proc skew_limit {top where kind} {
    if {$top eq "beam_part" || ($kind eq "domain" && [regexp {^u_beam\d+$} $where])} {
        return $::partition_skew_limit
    }
    return $::block_skew_limit
}
