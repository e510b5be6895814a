read_db $::env(SPARE_CASE_DB)
set tie [[ord::get_db_block] findNet spare_00_one]
$tie setDoNotTouch 0
puts "dont_touch cleared on [$tie getName]"
write_db $::env(SPARE_CASE_OUT)
