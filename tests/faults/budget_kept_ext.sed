s/^\(ext input .*\) 61\.6    38\.0  ok /\1 31.6    38.0  short/
