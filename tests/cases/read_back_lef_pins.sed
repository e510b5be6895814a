/^  PIN hdr_valid$/,/^  END hdr_valid$/s/RECT  0 104\.448 0\.069 104\.48 ;/RECT  0 106.496 0.069 106.528 ;/
/^  PIN vrd_valid$/,/^  END vrd_valid$/d
