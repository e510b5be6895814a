# An edge window a whole tree level later than any flop can reach.
set edge_window {420 460}
