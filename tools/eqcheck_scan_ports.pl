# The scan outputs leave the port list and become plain wires, so that the
# buffers at the chains' ends stay in the netlist with nothing to compare.
s{(module\s+\S+\s*\()([^;]*?)\)\s*;}{my ($head, $list) = ($1, $2); $list =~ s/,?\s*\bscan_out\b//; "$head$list);"}e;
s{^(\s*)output(\s*\[[0-9:]+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m;
