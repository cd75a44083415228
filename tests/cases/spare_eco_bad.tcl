# A spare that the list does not name put on a net of the change, and a
# listed pin left open
set block [ord::get_db_block]
set stream [open $::env(SPARE_USED)]
set list_text [read $stream]
close $stream
if {[string first "\nspare_44_xor2x1_0," $list_text] >= 0 || [string first "\nspare_45_oai21x1_0,B," $list_text] < 0} {
  error "$::env(SPARE_USED) no longer leaves spare_44_xor2x1_0 free and lists spare_45_oai21x1_0/B, so this case plants nothing"
}
set event_net [$block findNet eco1_clip_event]
if {$event_net eq "NULL"} {
  error "no net eco1_clip_event, so this is not the layout of the change"
}

# Extra XOR on the clip event. The spare and its tie net are kept from the
# repairs again afterwards, so that only the connection is amiss.
set spare [$block findInst spare_44_xor2x1_0]
set tie_net [$block findNet spare_44_tie_net]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
set input [$spare findITerm A]
$input disconnect
$input connect $event_net
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1

# Read-back OAI with its B pin open
set used [$block findInst spare_45_oai21x1_0]
$used setDoNotTouch 0
[$used findITerm B] disconnect
