# Move the first logic cell of the components 1 nm east or 9 nm west, by a step of the last digit
/^    - [a-z_][^ ]* [^ ]* + PLACED ( /{
  x
  /./{
    x
    b
  }
  x
  h
  s/^.* + PLACED ( [0-9]*\([0-9]\) .*$/\1/
  y/0123456789/1234567890/
  G
  s/^\([0-9]\)\n\(.* + PLACED ( [0-9]*\)[0-9]\( .*\)$/\2\1\3/
}
