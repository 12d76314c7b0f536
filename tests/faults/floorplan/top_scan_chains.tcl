# Chain 2 skips tile 6: tile 5 drives tile 7
set from [[find_tile 5] findITerm {scan_out[2]}]
set to [[find_tile 7] findITerm {scan_in[2]}]
$to disconnect
$to connect [$from getNet]
