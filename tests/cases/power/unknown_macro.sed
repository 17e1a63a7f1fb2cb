0,/\tfakeram_256x64\t/s//\tfakeram_512x64\t/
