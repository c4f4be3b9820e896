# Cells 10 and 11 of chain 5 trade places in the shift order; the position numbers stay.
/^cell 5 10 /{
  h
  d
}
/^cell 5 11 /{
  G
  s/^cell 5 11 \([^\n]*\)\ncell 5 10 \([^\n]*\)$/cell 5 10 \1\ncell 5 11 \2/
}
