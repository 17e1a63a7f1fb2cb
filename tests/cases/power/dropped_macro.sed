0,/\tfakeram_256x64\t/{//d}
