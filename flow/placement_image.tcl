# Placement picture

read_db $::env(IMAGE_DB)

# Write the whole block, about 1,200 pixels wide
save_image -width 1200 $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
