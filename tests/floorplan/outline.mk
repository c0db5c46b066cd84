# 28 rows of 500 sites
export CORE_AREA = 1.080 1.080 28.080 8.640
export DIE_AREA = 0 0 29.160 9.720
