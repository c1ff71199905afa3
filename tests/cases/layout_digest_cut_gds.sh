# layout_digest_cut_gds.sh   bad input for scripts/layout_digest.py
# Writes a copy of a GDS file cut inside a record: layout_digest.py GDS CUT
head -c 30000000 "$1" > "$2"
