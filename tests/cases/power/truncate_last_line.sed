# Cut the last instance line after its leakage, as a table whose writer stopped part way would be
$ s/\t[^\t]*$//
