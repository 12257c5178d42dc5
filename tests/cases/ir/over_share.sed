s/"text": "0\.[0-9]* % (at most 1\.5)/"text": "1.62 % (at most 1.5)/
