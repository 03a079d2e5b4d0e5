# Take the first via line without the statement's end off the regular nets
/^NETS /,/^END NETS/{
  /^      NEW M[0-9] ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* ) VIA[0-9]*$/{
    x
    /./{
      x
      b
    }
    x
    h
    d
  }
}
