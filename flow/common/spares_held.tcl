# spare flops held once the tree is built
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 958 "$held spare cells set dont_touch after the tree"
