LEF stand-in
