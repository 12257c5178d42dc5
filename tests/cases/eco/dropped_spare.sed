# drops the first spare cell that the ECO wired
0,/^spare /{/^spare /d}
