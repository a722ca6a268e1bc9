# Frozen and patched register module, with only ports and register outputs
# named, so that equiv_make pairs registers and equiv_simple proves each next
# state on its own. What stays unproven is the change.
read_slang --top rpu_ahb_regs rtl/rpu_sync.sv rtl/rpu_ahb_regs.sv
hierarchy -top rpu_ahb_regs
proc
flatten
opt_clean
select -set regout t:$*dff* %x:+[Q] w:* %i
select -set hidden w:* x:* %d @regout %d
rename -hide @hidden
opt_clean
rename rpu_ahb_regs gold
design -stash gold

read_slang --top rpu_ahb_regs rtl/rpu_sync.sv build/eco1/src/rtl/rpu_ahb_regs.sv
hierarchy -top rpu_ahb_regs
proc
flatten
opt_clean
select -set regout t:$*dff* %x:+[Q] w:* %i
select -set hidden w:* x:* %d @regout %d
rename -hide @hidden
opt_clean
rename rpu_ahb_regs gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status
