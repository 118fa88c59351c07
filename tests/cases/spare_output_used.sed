s/^\(    - spare_07_low ( spare_07_tie L )\)/\1 ( spare_07_04_bufx2 Y )/
