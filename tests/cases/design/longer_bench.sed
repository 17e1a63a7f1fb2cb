s/"seconds": 10,/"seconds": 20,/
