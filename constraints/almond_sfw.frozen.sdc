# almond_sfw with the frozen bank

# Banks
# The frozen bank ties evc_word_en high, and its timing view has no arc on
# that pin, so the word-enable registers behind it are held constant. Read
# this file after the mode's constraints for the frozen design only. The ECO
# drives the pin from the bank's output register, and its runs time that path.
set_case_analysis 1 [get_pins u_bank*/evc_word_en]
