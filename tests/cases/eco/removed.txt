_10001_
_10002_
_20003_
